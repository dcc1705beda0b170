# Clock tree stage

source [file dirname [info script]]/common.tcl
source $::env(DESIGN_DIR)/clock.tcl

read_db $build_dir/2_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Estimate clock wires on the trunk layer. The platform's clock value (51 ohm/um) is
# almost three times M5's and inflates the tree.
set_wire_rc -clock -layer $clock_wire_layer

# Lay the core clock trunk
build_clock_trunk

# Take the macro clock pins off the tree
set macro_clocks [detach_macro_clocks]

# Stand each clock gate beside its registers
place_clock_gates

# Build the trees in LVT
# SLVT is barred here too because the repair of long clock nets picks its own buffers.
# Non-default rules are left off because repair_timing on a tree that has them can
# stop with ODB-0445.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
progress "clock tree built"
report_cts -out_file $report_dir/cts.rpt
detailed_placement
progress "tree legalized"

# Delay the clock gates whose registers come early
set_propagated_clock [all_clocks]
balance_clock_gates
progress "clock gates balanced"
source [file dirname [info script]]/scan_restitch.tcl

# Hang the macro clocks on the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
attach_macro_clocks $macro_clocks
progress "macro clocks attached"

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corner_slack "after tree"

# Bring the port registers near the mean arrival
balance_port_registers
progress "port registers balanced"

# Repair slew and capacitance on the placed wires
repair_design_free_test -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
progress "design repaired"

# Record the top of the core clock tree
set report [open $report_dir/cts_tree_top.rpt w]
set block [ord::get_db_block]
set level [list [[$block findBTerm core_clk] getNet]]
for {set depth 1} {$depth <= 16 && [llength $level] > 0 && [llength $level] <= 64} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      puts $report [format "%d %-28s %-20s %8.1f %7.1f fanout %d" $depth [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [expr {[llength [$output getITerms]] - 1}]]
      lappend next $output
    }
  }
  set level $next
}
close $report

# Record the hold misses that the tree left
foreach corner {ss ff} {
  tee -quiet -file $report_dir/cts_hold_before_repair_$corner.rpt "report_checks -scenes $corner \
    -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1"
}

# Repair setup, with SLVT allowed
repair_timing -setup -repair_tns $setup_repair_tns -setup_margin 0
progress "setup repaired"
report_corner_slack "after setup repair"

# Repair hold with LVT buffers at both corners in functional mode. Shift mode follows in a
# session of its own, because the port budgets of one mode can't be unset for the next.
set cells_before [llength [$block getInsts]]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold buffers: $hold_buffers inserted in functional mode"
progress "hold repaired"

# Legalize
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $report_dir/cts_legality.rpt} message]} {
  stop_flow "placement is not legal after the tree ($message)"
}
check_macros
global_connect
check_supply_pins
write_db $build_dir/3_1_tree.odb
progress "tree written"

# Report slack at both corners
estimate_parasitics -placement
report_corner_slack "after hold repair"
foreach corner {ss ff} {
  tee -quiet -file $report_dir/cts_setup_$corner.rpt "report_checks -scenes $corner -path_delay max \
    -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1"
  tee -quiet -file $report_dir/cts_hold_$corner.rpt "report_checks -scenes $corner -path_delay min \
    -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1"
}

# Report insertion delay of each clock at each corner
set report [open $report_dir/cts_latency.rpt w]
foreach clock {core_clk fab_clk} {
  foreach corner {ss ff} {
    tee -quiet -variable text "report_clock_latency -clocks $clock -scenes $corner -digits 1"
    puts $report "== $clock $corner\n$text"
    if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> early late]} {
      stop_flow "no latency line for $clock at $corner"
    }
    puts "insertion $clock $corner: min $early ps, max $late ps"
  }
}
foreach corner {ss ff} {
  tee -quiet -variable text "report_clock_skew -setup -scenes $corner -digits 1"
  puts $report "== skew $corner\n$text"
}
close $report

# Report the arrival spread at the registers on port paths
set capture {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    lappend capture [$pin instance]
  }
}
set launch {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    lappend launch [$pin instance]
  }
}
set port_registers {}
foreach inst [concat $capture $launch] {
  if {[regexp {^ICG} [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
    dict set port_registers [get_full_name $pin] $pin
  }
}
set report [open $report_dir/cts_port_skew.rpt w]
foreach corner {ss ff} {
  set arrivals {}
  dict for {name pin} $port_registers {
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival clock early late
    dict lappend arrivals $clock [expr {($early + $late) / 2.0}]
    puts $report [format "%s %-8s %8.1f %8.1f %s" $corner $clock $early $late $name]
  }
  dict for {clock values} $arrivals {
    set mean [mean_clock_arrival $clock $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set offset [expr {max($high - $mean, $mean - $low)}]
    puts [format "port registers %s %s: %d, arrival %.1f to %.1f ps, skew %.1f ps, mean of all registers %.1f ps, farthest %.1f ps from it" \
      $clock $corner [llength $values] $low $high [expr {$high - $low}] $mean $offset]
  }
}
close $report

# Report each macro clock against its earliest driving register
set report [open $report_dir/cts_macro_clocks.rpt w]
puts $report "pin                                       corner  macro   earliest register  lead"
foreach entry $macro_clocks {
  lassign $entry instance pin
  set drivers [macro_drivers $instance $pin]
  foreach corner {ss ff} {
    set macro [lindex [clock_arrival [get_pins $instance/$pin] $corner] 1]
    set earliest [tcl::mathfunc::min {*}[lmap driver $drivers {lindex [clock_arrival $driver $corner] 1}]]
    set lead [expr {$earliest - $macro}]
    lappend leads($corner) $lead
    puts $report [format "%-42s %-6s %7.1f %9.1f %15.1f" [string map {\\ {}} $instance/$pin] $corner $macro $earliest $lead]
  }
}
close $report
foreach corner {ss ff} {
  puts [format "macro clock lead %s: %.1f to %.1f ps ahead of the earliest driving register" $corner \
    [tcl::mathfunc::min {*}$leads($corner)] [tcl::mathfunc::max {*}$leads($corner)]]
}
lassign $macro_clock_lead lead_min lead_max
foreach lead $leads($macro_clock_corner) {
  if {$lead < $lead_min || $lead > $lead_max} {
    puts "FLOW WARNING: a macro clock lead at $macro_clock_corner lies outside $lead_min to $lead_max ps (see cts_macro_clocks.rpt)"
    break
  }
}

# Count cells
tee -quiet -variable area report_design_area
puts "area: [string trim $area]"
progress "reports written"
