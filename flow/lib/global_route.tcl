# Global route stage

source [file dirname [info script]]/common.tcl
source $::env(DESIGN_DIR)/route.tcl
source $::env(DESIGN_DIR)/clock.tcl

read_db $build_dir/3_cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the congested result
tee -variable route_log "global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/groute_congestion.rpt"
progress "global route done"

# Repair slew, capacitance and timing on the routed estimates, and reroute what changed
estimate_parasitics -global_routing
report_corner_slack "after global route"
global_route -start_incremental

# Delay the clock gates whose registers come early on the routed estimates
# insert_buffer legalizes each new buffer through the detailed placer, which stops on a
# floating-point exception (pointOffMacro) until a detailed_placement has set up its grid.
set clock_gate_prefix groute_gate
set clock_gate_timing {estimate_parasitics -global_routing}
set clock_gate_keep_macro_capture 1
detailed_placement
balance_clock_gates
progress "clock gates balanced"
repair_design_free_test -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns $setup_repair_tns -setup_margin 0
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack "after global route repair"
progress "repair after global route done"
write_db $build_dir/4_groute.odb
progress "global route written"

# Report overflow by layer from the router's last table
set table [lindex [regexp -all -inline {Final congestion report:[^\[]*} $route_log] end]
set overflow {}
foreach line [split $table "\n"] {
  if {[regexp {^(M[0-9]+|Total)\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $line \
      -> layer resource demand usage max_h max_v total]} {
    dict set overflow $layer [list $resource $demand $usage $total]
  }
}
if {![dict exists $overflow Total]} {
  stop_flow "no congestion table in the global route log"
}
set report [open $report_dir/groute_overflow.rpt w]
puts $report [format "%-6s %10s %10s %8s %9s" layer resource demand usage overflow]
set layers {}
dict for {layer values} $overflow {
  lassign $values resource demand usage total
  puts $report [format "%-6s %10d %10d %7.2f%% %9d" $layer $resource $demand $usage $total]
  if {$layer ne "Total" && $total > 0} {
    lappend layers "$layer $total"
  }
}
close $report
set total [lindex [dict get $overflow Total] 3]
set summary "global route overflow: $total"
if {[llength $layers]} {
  append summary " ([join $layers {, }])"
}
set file [open $report_dir/groute_overflow.txt w]
puts $file $summary
close $file
puts $summary
if {$total > 0} {
  puts "FLOW WARNING: global route left $total overflow after $congestion_iterations passes; see groute_congestion.rpt"
}

# Report wire length
tee -quiet -file $report_dir/groute_wire_length.rpt "report_wire_length -global_route -summary"
set file [open $report_dir/groute_wire_length.rpt]
set length 0.0
foreach line [split [read $file] "\n"] {
  if {[regexp {^M[0-9]+\s+([0-9.]+)um} $line -> microns]} {
    set length [expr {$length + $microns}]
  }
}
close $file
puts [format "global wire length: %.0f um" $length]

# Report slack at both corners on global-route parasitics
estimate_parasitics -global_routing
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set values {}
  foreach side {max min} {
    lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  }
  puts [format "timing after global route %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner {*}$values]
  tee -quiet -file $report_dir/groute_setup_$corner.rpt "report_checks -scenes $corner -path_delay max \
    -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1"
  tee -quiet -file $report_dir/groute_hold_$corner.rpt "report_checks -scenes $corner -path_delay min \
    -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1"
}

# Check antennas, and repair only what the check finds
# The technology LEF has no antenna rules and the kit no diode cell. repair_antennas on a
# congested result also drops the routes that the timing report needs, so it runs only
# after that report and only on a violation.
set antennas [check_antennas -report_file $report_dir/groute_antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  set antennas [check_antennas -report_file $report_dir/groute_antennas.rpt]
}
puts "antenna violations: $antennas nets"
progress "reports written"
