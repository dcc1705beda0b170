# ECO stage

source [file dirname [info script]]/common.tcl
source $::env(DESIGN_DIR)/route.tcl
source $::env(DESIGN_DIR)/clock.tcl
source $::env(DESIGN_DIR)/eco.tcl

set extract_script [file join [file dirname [info script]] eco_extract.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# Pass
# The first pass runs the first round on the routed database. The later pass runs the
# later rounds on the first pass's database, in a session of its own: in the session that
# had run the first round, the second round's repair_design stopped at once with ORD-2018
# (a pin reference that is no longer a pin).
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "first"}]
if {$eco_pass eq "first"} {
  set source_odb $build_dir/5_route.odb
  set eco_odb $build_dir/6_eco.odb
  set spef_file $build_dir/6_eco.spef
  set first_round 1
  set last_round 1
  set report_prefix eco
} elseif {$eco_pass eq "later"} {
  set source_odb $build_dir/6_eco.odb
  set eco_odb $build_dir/6_1_eco.odb
  set spef_file $build_dir/6_1_eco.spef
  set first_round 2
  set last_round $eco_rounds
  set report_prefix eco_later
} else {
  stop_flow "ECO_PASS must be first or later, not $eco_pass"
}
set func_sdc $sdc_file
set shift_sdc [file join [file dirname $sdc_file] $design.shift.sdc]
set ::clock_tree_built 1

open_eco_database $source_odb

# Rename nets that share a name with an instance
puts "eco nets renamed: [rename_shadowed_nets]"
write_db $eco_odb

set total_added 0
set total_resized 0
set total_swapped 0
set rounds_done 0

for {set round $first_round} {1} {incr round} {
  progress "round $round: extracting"
  extract_routed
  progress "round $round: extracted"
  set round_start [cell_states]

  # Time both modes on the routed wires
  puts "eco timing: round $round, extracted parasitics"
  load_mode shift
  set clean [report_mode shift]
  load_mode func
  set clean [expr {[report_mode func] & $clean}]
  set clean [expr {[report_limits] & $clean}]
  report_port_skew "round $round, extracted"
  if {$clean} {
    puts "eco: nothing left to fix"
    break
  }
  if {$round > $last_round} {
    break
  }

  # Switch to the later rounds' route and hold margin
  if {$round > 1} {
    set eco_route $eco_later_route
    set eco_full_reroute [expr {$eco_route eq "full"}]
    set eco_hold_margin $eco_later_hold_margin
  }

  # Open the incremental global route before any change, when the changed nets are routed
  # globally on their own: a net made before it opens gets no global route, and the router
  # leaves it unrouted.
  if {!$eco_full_reroute} {
    global_route -start_incremental
  }

  # Repair slew and capacitance on the extracted wires first in the later pass
  # This sets up the estimator. load_mode estimates the changed nets one by one, and
  # estimate_parasitic_net stops with a segmentation fault until a repair command has run
  # in the session.
  if {$eco_pass eq "later" && $round == $first_round} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    repair_design_free_test -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $dont_use_cells
  }

  # Balance the port registers again on the extracted clock wires, in later rounds
  # The tree stage balances them on placement estimates, which extraction moves by tens of ps.
  if {$round > 1 && $eco_port_balance} {
    set port_register_window $eco_port_balance_window
    set port_register_passes $eco_port_balance_passes
    remove_fillers
    set port_balance_prefix eco${round}_port
    set port_balance_timing {load_mode func}
    set port_balance_legalize legalize_changes
    balance_port_registers
    set removed [remove_unloaded_buffers]
    puts "eco port registers: buffers left without loads removed: [llength $removed] ([join $removed {, }])"
    report_port_skew "round $round, port registers balanced, changed nets estimated"
    progress "round $round: port registers balanced"
  }
  # In full-reroute mode the global routes are made again from scratch after the repairs,
  # so no incremental route is kept open while the resizer changes nets. An open
  # incremental route can stop the setup repair with GRT-0703 (no segment connects to the
  # pin position).

  # Bring the late port registers earlier by the Vt of their clock buffers, and hang clock
  # pins over the sink slew on buffers of their own, on the extracted clock wires
  if {$eco_port_speed} {
    speed_late_port_clocks $round
    report_port_skew "round $round, late port clocks swapped to SLVT"
  }
  if {$eco_sink_slew} {
    repair_clock_sink_slew $round
  }

  # Delay the clocks of gates whose enables miss setup
  if {$round > 1 && $eco_gate_delay} {
    delay_late_gates $round
  }

  # Repair slew and capacitance in LVT, with scan_en's tree included (functional mode is loaded)
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_design_free_test -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  progress "round $round: design repaired"

  # Split the loads that the extracted wires leave over the data slew, and time the
  # changed nets on estimates before the setup repair
  if {$eco_load_split} {
    split_slow_loads r${round}a
    load_mode func
    report_limits
    progress "round $round: slow loads split"
  }

  # Repair setup, with SLVT allowed
  # repair_timing turns to the global routes on a fully routed design, so while no cell
  # has changed it repairs setup without new buffers, to stay clear of RSZ-0074. With the
  # incremental global route open it removes no buffer either: its first move takes a
  # buffer out and merges the two nets' global routes, and the routes read back from the
  # routed database do not always meet at the buffer's pin (GRT-0703).
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
  set buffering [expr {[design_is_routed] ? "-skip_buffering" : ""}]
  if {!$eco_full_reroute} {
    lappend buffering -skip_buffer_removal
  }
  if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_setup_tns \
    -max_passes $eco_setup_passes {*}$buffering} message]} {
    if {![string match *GRT-0703* $message]} {
      stop_flow "setup repair failed ($message)"
    }
    puts "FLOW WARNING: setup repair stopped on GRT-0703; the stage goes on with what it repaired"
  }
  progress "round $round: setup repaired"

  # Repair functional hold
  repair_hold
  progress "round $round: functional hold repaired"

  # Repair shift hold
  load_mode shift
  repair_hold
  progress "round $round: shift hold repaired"

  # Recheck both modes
  # The hold cells' nets are estimated now: repair their slew, and split what is left.
  puts "eco timing: round $round, after repair, changed nets estimated"
  report_mode shift
  load_mode func
  # In a later round this repair_design can stop with ORD-2018 (a pin reference that is no
  # longer a pin) after the port balance and the gate delays. The repair and the split are
  # then left out, the timing is loaded afresh, and the next extraction shows what is left.
  if {$eco_load_split} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    if {[catch {repair_design_free_test -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin} message]} {
      if {$round == 1 || ![string match *ORD-2018* $message]} {
        stop_flow "repair_design after the hold repair failed ($message)"
      }
      puts "FLOW WARNING: repair_design after the hold repair stopped on ORD-2018; slew and the load split are left to the next extraction"
      set ports [get_ports {scan_en test_mode}]
      set_case_analysis 0 $ports
      unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
      set_dont_use $dont_use_cells
    } else {
      unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
      set_dont_use $dont_use_cells
      split_slow_loads r${round}b
    }
    load_mode func
    progress "round $round: slow loads after the hold repair split"
  }
  report_mode func
  report_limits
  report_port_skew "round $round, after repair, changed nets estimated"
  lassign [cell_changes $round_start] added resized swapped
  puts "eco cells: [llength $added] added, [llength $resized] resized, [llength $swapped] swapped to another Vt"
  if {[llength $added] == 0 && [llength $resized] == 0 && [llength $swapped] == 0} {
    puts "eco: the repairs changed no cell"
    break
  }

  route_changes
}

# Report the worst paths of the functional mode
report_worst_paths
puts "eco: $rounds_done rounds routed, $total_added cells added, $total_resized resized, $total_swapped swapped to another Vt"
progress "reports written"
