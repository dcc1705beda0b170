# ECO stage, hold pass
# Runs on the later pass's database in a session of its own. While the extraction shows a
# hold miss in either mode at SS or FF, a round repairs hold alone on the extracted wires,
# puts delay cells ahead of the endpoints that the repair leaves, and routes only the nets
# that it changed. A pass whose first extraction meets hold writes the database unchanged.

source [file dirname [info script]]/common.tcl
source $::env(DESIGN_DIR)/route.tcl
source $::env(DESIGN_DIR)/clock.tcl
source $::env(DESIGN_DIR)/eco.tcl
source $::env(DESIGN_DIR)/eco_hold.tcl

set extract_script [file join [file dirname [info script]] eco_extract.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set eco_pass hold
set source_odb $build_dir/6_1_eco.odb
set eco_odb $build_dir/6_2_eco.odb
set spef_file $build_dir/6_2_eco.spef
set report_prefix eco_hold_pass
set first_round [expr {$eco_rounds + 1}]
set last_round [expr {$eco_rounds + $eco_hold_rounds}]
set eco_route changed
set eco_full_reroute 0
set eco_hold_margin $eco_hold_pass_margin
set func_sdc $sdc_file
set shift_sdc [file join [file dirname $sdc_file] $design.shift.sdc]
set ::clock_tree_built 1

open_eco_database $source_odb
puts "eco nets renamed: [rename_shadowed_nets]"
write_db $eco_odb

set total_added 0
set total_resized 0
set total_swapped 0
set rounds_done 0
set hold_left 0

for {set round $first_round} {1} {incr round} {
  progress "round $round: extracting"
  extract_routed
  progress "round $round: extracted"
  set round_start [cell_states]

  # Time both modes on the routed wires
  puts "eco timing: round $round, extracted parasitics"
  load_mode shift
  report_mode shift
  set hold_clean $hold_met
  load_mode func
  report_mode func
  set hold_clean [expr {$hold_met && $hold_clean}]
  report_limits
  report_port_skew "round $round, extracted"
  if {$hold_clean} {
    puts "eco hold pass: hold met in both modes at ss and ff"
    break
  }
  if {$round > $last_round} {
    set hold_left 1
    break
  }

  # Open the incremental global route before any change
  global_route -start_incremental

  # Repair slew and capacitance first, in the round's first pass of the session
  # This sets up the estimator: estimate_parasitic_net stops with a segmentation fault
  # until a repair command has run in the session.
  if {$round == $first_round} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    repair_design_free_test -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $dont_use_cells
    progress "round $round: design repaired"
  }

  # Repair hold in both modes, and put delay cells ahead of what is left
  repair_hold
  progress "round $round: functional hold repaired"
  load_mode shift
  repair_hold
  progress "round $round: shift hold repaired"
  load_mode shift
  insert_hold_delays r${round}_shift
  load_mode func
  insert_hold_delays r${round}_func

  # Recheck both modes
  puts "eco timing: round $round, after repair, changed nets estimated"
  load_mode shift
  report_mode shift
  load_mode func
  report_mode func
  report_limits
  lassign [cell_changes $round_start] added resized swapped
  puts "eco cells: [llength $added] added, [llength $resized] resized, [llength $swapped] swapped to another Vt"
  if {[llength $added] == 0 && [llength $resized] == 0 && [llength $swapped] == 0} {
    puts "eco hold pass: the repairs changed no cell"
    set hold_left 1
    break
  }

  route_changes
}

report_worst_paths
puts "eco: $rounds_done hold rounds routed, $total_added cells added, $total_resized resized, $total_swapped swapped to another Vt"
if {$hold_left} {
  puts "FLOW WARNING: hold still misses after the hold pass; see ${report_prefix}_hold_ss.rpt and ${report_prefix}_hold_ff.rpt"
}
progress "reports written"
