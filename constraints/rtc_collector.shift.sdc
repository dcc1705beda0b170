# rtc_collector scan shift mode

# Clocks. The tester drives both pins with one timing, so the two clocks are timed together in this
# mode; the functional crossings keep only their bound (see Crossings below). The resets are tester
# inputs, timed like the others.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the design in scan shift, with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en at the scan flip-flops and not at the port. OpenSTA passes no rising edge
# through an ICG whose SE is held at 1, which would leave every gated register unclocked.
# The clock gates' SE stays free and keeps its gating check from the port.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# Drivers, loads and derates
source [file join [file dirname [info script]] rtc_collector.common.sdc]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Fabric-domain ports, with scan chains 14 and 15
set fab_in [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready fab_rst_n
  scan_in[14] scan_in[15]}]
set fab_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata scan_out[14] scan_out[15]}]
set_input_delay {*}$fab_outside -max 3000 $fab_in
set_input_delay {*}$fab_outside -min 0 $fab_in
set_output_delay {*}$fab_outside -max 3000 $fab_out
set_output_delay {*}$fab_outside -min 0 $fab_out

# Core-domain ports
set core_in {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $fab_in} { lappend core_in $port }
}
set core_out {}
foreach port [all_outputs] {
  if {$port ni $fab_out} { lappend core_out $port }
}
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Crossings. Under shift every scan flip-flop loads SI, and no chain passes from one clock to
# the other (the chain check holds each chain to one clock), so a path from one clock into a
# D pin of the other carries nothing that the shift observes. The library's D-pin hold arc
# has an entry with no condition on SE, so the case analysis on SE leaves those checks in,
# and with the core tree about 580 ps later than the fabric tree at SS their hold repair
# filled the fabric-to-core crossings with delay that the functional bound then misses.
# The crossings keep the functional mode's bound and drop the hold check, as there.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
