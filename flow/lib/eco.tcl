# ECO stage

source [file dirname [info script]]/common.tcl
source $::env(DESIGN_DIR)/route.tcl
source $::env(DESIGN_DIR)/clock.tcl
source $::env(DESIGN_DIR)/eco.tcl

set extract_script [file join [file dirname [info script]] eco_extract.tcl]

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

read_db $source_odb
if {![grt::have_routes]} {
  stop_flow "[file tail $source_odb] holds no global routes"
}
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

progress "routed database read"

# Rename nets that share a name with an instance
# The SPEF names a node of such a net like a pin of the instance, and the timer then
# drops part of the net's parasitics. The finish stage renames them in the same way.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco nets renamed: $renamed"
write_db $eco_odb

# Extract the ECO database in a session of its own
# Extraction rewrites the wires that it measures and breaks spacing that the router had
# met, so it never runs in the session that writes the database.
proc extract_routed {} {
  set ::env(ECO_SOURCE_ODB) $::eco_odb
  set ::env(ECO_SPEF) $::spef_file
  if {[catch {exec openroad -no_splash -exit $::extract_script >@ stdout 2>@ stderr} message]} {
    stop_flow "extraction of [file tail $::eco_odb] failed ($message)"
  }
}

# Record each cell's master, place and nets
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# List the cells added, resized and swapped to another Vt since a record, and the signal
# nets whose pins changed
# The three Vt flavours of a cell share its outline and pin shapes, so a Vt swap with
# nothing else changed leaves the cell and its wires in place.
proc cell_changes {before} {
  set block [ord::get_db_block]
  set after [cell_states]
  set added {}
  set resized {}
  set swapped {}
  set nets {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      foreach net [lindex $state 3] {
        dict set nets $net 1
      }
      continue
    }
    set old [dict get $before $name]
    if {$old eq $state} {
      continue
    }
    set old_cell [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $old 0] {}]
    set new_cell [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $state 0] {}]
    if {$old_cell eq $new_cell && [lrange $old 1 end] eq [lrange $state 1 end]} {
      lappend swapped $name
      continue
    }
    if {$old_cell ne $new_cell} {
      lappend resized $name
    }
    foreach net [concat [lindex $old 3] [lindex $state 3]] {
      dict set nets $net 1
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $state 3] {
        dict set nets $net 1
      }
    }
  }
  set signal_nets {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend signal_nets $name
  }
  return [list $added $resized $swapped $signal_nets]
}

# Load one mode on the extracted parasitics
# clear_sta drops the parasitics along with the constraints, so the SPEF is read again and
# every net changed since the extraction is estimated afresh over it. The sign-off SDC
# helper keeps its own record of the ports that have a reference pin, and that record
# outlives clear_sta, so it is emptied too. Changed nets are estimated from placement,
# because the global routes read back from the routed database miss pins of some nets
# and the resizer stops on them (RSZ-0074). The SPEF still joins a moved pin to its old
# net (STA-1651) until that net is estimated, so the warning is silenced.
suppress_message STA 1651
proc clear_timing {} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
}

proc load_mode {mode} {
  clear_timing
  foreach corner {ss ff} {
    read_spef -corner $corner $::spef_file
  }
  est::set_parasitics_src placement
  set estimated 0
  foreach name [lindex [cell_changes $::round_start] 3] {
    set net [sta::find_net $name]
    if {$net ne "" && $net ne "NULL"} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  set ::sdc_file [expr {$mode eq "func" ? $::func_sdc : $::shift_sdc}]
  read_constraints
  progress "$mode mode loaded, $estimated changed nets estimated"
}

# Print setup and hold of the loaded mode at each corner, and return 1 if both are met
proc report_mode {mode} {
  set met 1
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      if {$worst < 0} {
        set met 0
      }
      lappend values $worst [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "eco %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $mode $corner {*}$values]
  }
  return $met
}

# Count slew and capacitance misses against the Liberty limits
# Neither the kit's Liberty nor the SDC sets a fanout limit, and the fanout count of
# this OpenSTA stops with a segmentation fault when there is none, so fanout is not counted.
proc report_limits {} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "eco limits: $slew slew, $capacitance capacitance violations"
  return [expr {$slew == 0 && $capacitance == 0}]
}

# Repair hold at both corners with LVT buffers
# The resizer stops with an error once it has inserted its share of buffers (RSZ-0060).
# The buffers are kept and the stage goes on, so that a capped repair still routes.
proc repair_hold {} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells $::hold_cells]
  if {[catch {repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent $::eco_hold_buffer_percent} message]} {
    if {[string match *GRT-0703* $message]} {
      puts "FLOW WARNING: hold repair stopped on GRT-0703; the stage goes on with what it repaired"
      unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
      set_dont_use $::dont_use_cells
      return
    }
    if {![string match *RSZ-0060* $message]} {
      stop_flow "hold repair failed ($message)"
    }
    puts "FLOW WARNING: hold repair stopped at $::eco_hold_buffer_percent% of the instances in buffers"
  }
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $::dont_use_cells
}

# Print how far the port registers lie from the mean arrival of their clock at each corner,
# midway between early and late, as sign-off measures them
proc report_port_skew {label} {
  set pins [port_register_pins]
  foreach corner {ss ff} {
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival clock early late
      dict lappend arrivals $clock [expr {($early + $late) / 2.0}]
    }
    if {![dict size $arrivals]} {
      stop_flow "no clock arrival at the port registers at $corner"
    }
    dict for {clock values} $arrivals {
      set mean [mean_clock_arrival $clock $corner]
      set farthest 0.0
      set over 0
      foreach value $values {
        set offset [expr {abs($value - $mean)}]
        set farthest [expr {max($farthest, $offset)}]
        if {$offset > $::eco_port_window} {
          incr over
        }
      }
      puts [format "eco port registers, %s, %s %s: %d, farthest %.1f ps from the mean, %d over %.2f ps" \
        $label $clock $corner [llength $values] $farthest $over $::eco_port_window]
    }
  }
}

# Legalize the cells added or resized since the round began, every other cell locked
proc legalize_changes {} {
  set block [ord::get_db_block]
  lassign [cell_changes $::round_start] added resized
  set movable {}
  foreach name [concat $added $resized] {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose -report_file_name $::report_dir/${::report_prefix}_legality.rpt} message]} {
    stop_flow "placement is not legal after the ECO ($message)"
  }
}

# Remove buffers and inverters whose output net has no load left
# A late group that was a leaf net's only loads leaves the leaf buffer driving nothing,
# and the router then stops on its output pin (DRT-0222).
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  set again 1
  while {$again} {
    set again 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getBTerms]]} {
        continue
      }
      set drivers {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        } else {
          incr loads
        }
      }
      if {$loads || [llength $drivers] != 1} {
        continue
      }
      set inst [[lindex $drivers 0] getInst]
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set again 1
    }
  }
  return $removed
}

# Hang load pins of one net on a new buffer at (x, y) um, driven from that net
# The buffer is placed where asked and legalized with the stage's other changes; its
# supply pins are joined by the next global_connect.
proc hang_on_buffer {cell iterms x y inst_name net_name sig_type} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    stop_flow "no master $cell"
  }
  set source [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master $inst_name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType $sig_type
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Swap the clock buffers above late port registers to SLVT
# The three Vt flavours share outline and pins, so nothing moves. Return the buffers swapped.
proc speed_late_port_clocks {round} {
  set db [ord::get_db]
  set mean {}
  set late {}
  foreach pin [port_register_pins] {
    set arrival [clock_arrival $pin ss]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival clock early_arrival late_arrival
    if {![dict exists $mean $clock]} {
      dict set mean $clock [mean_clock_arrival $clock ss]
    }
    if {($early_arrival + $late_arrival) / 2.0 - [dict get $mean $clock] > $::eco_port_speed_offset} {
      lappend late $pin
    }
  }
  set swapped {}
  foreach pin $late {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < $::eco_port_speed_levels} {incr level} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF\w+)_ASAP7_75t_(L|R)$} [[$driver getMaster] getName] -> cell]} {
        break
      }
      set master [$db findMaster ${cell}_ASAP7_75t_SL]
      if {$master eq "NULL"} {
        stop_flow "no SLVT master for [$driver getName] ([[$driver getMaster] getName])"
      }
      $driver swapMaster $master
      lappend swapped [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
  }
  set swapped [lsort -unique $swapped]
  puts "eco port registers: [llength $late] later than $::eco_port_speed_offset ps from the mean at ss, [llength $swapped] clock buffers swapped to SLVT ([join $swapped {, }])"
  return $swapped
}

# Hang each register clock pin over the sink slew on a buffer of its own
# Port registers stay where they are: their arrival is held to the window.
proc repair_clock_sink_slew {round} {
  set block [ord::get_db_block]
  set ports {}
  foreach pin [port_register_pins] {
    dict set ports [get_full_name $pin] 1
  }
  set groups {}
  set skipped {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::eco_sink_slew_ps} {
      continue
    }
    if {[dict exists $ports [get_full_name $pin]]} {
      lappend skipped [format "%s (%.1f ps)" [get_full_name $pin] $slew]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] [list $pin $iterm $slew]
  }
  set index 0
  dict for {net_name group} $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign [[[lindex $item 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
    set name eco${round}_sink_buffer_$index
    hang_on_buffer $::eco_sink_buffer [lmap item $group {lindex $item 1}] $x $y $name eco${round}_sink_clock_$index CLOCK
    puts [format "eco clock pins: %s on %s, %d pins up to %.1f ps at ss, buffer at (%.1f, %.1f)" \
      $name $net_name [llength $group] [tcl::mathfunc::max {*}[lmap item $group {lindex $item 2}]] $x $y]
    incr index
  }
  if {[llength $skipped]} {
    puts "eco clock pins: port registers over $::eco_sink_slew_ps ps left as they are: [join $skipped {, }]"
  }
  puts "eco clock pins: $index buffers for pins over $::eco_sink_slew_ps ps at ss"
  return $index
}

# Move the loads over the data slew of each net onto a buffer at their centroid
# The limit is lowered for the check alone, and restored to the Liberty's after it.
proc split_slow_loads {label} {
  set block [ord::get_db_block]
  set_max_transition $::eco_load_slew_ps [current_design]
  tee -quiet -variable text "report_check_types -max_slew -violators -digits 1"
  set_max_transition 320.0 [current_design]
  set groups {}
  set skipped {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set skipped [concat $skipped [list "$name (a port)"]]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      lappend skipped "$name (clock or port net)"
      continue
    }
    if {[$iterm isOutputSignal]} {
      # An output over the limit: every load of its net moves
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          dict set groups [$net getName] [[$load getInst] getName]/[[$load getMTerm] getName] $load
        }
      }
    } else {
      dict set groups [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    }
  }
  set index 0
  set moved 0
  dict for {net_name loads} $groups {
    set sum_x 0
    set sum_y 0
    dict for {name iterm} $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [dict size $loads]
    set x [ord::dbu_to_microns [expr {$sum_x / $count}]]
    set y [ord::dbu_to_microns [expr {$sum_y / $count}]]
    set cell [lindex $::eco_load_buffers [expr {$count > $::eco_load_buffer_fanout}]]
    hang_on_buffer $cell [dict values $loads] $x $y eco_${label}_load_buffer_$index eco_${label}_load_$index SIGNAL
    incr moved $count
    incr index
  }
  if {[llength $skipped]} {
    puts "eco load split, $label: left as they are: [join $skipped {, }]"
  }
  puts "eco load split, $label: $moved loads of $index nets over $::eco_load_slew_ps ps moved onto $index buffers"
  return $index
}

# Delay the clock of each clock gate whose enable misses setup by more than the set figure,
# where no port register lies below the gate and every register below it launches with
# the set room, and return how many gates were delayed
# Every gate is judged on the timing before the first buffer goes in, since each insertion
# makes the next slack query time the whole design again.
proc delay_late_gates {round} {
  set block [ord::get_db_block]
  set ports {}
  foreach pin [port_register_pins] {
    dict set ports [get_full_name [$pin instance]] 1
  }
  set chosen {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {![string is double -strict $slack] || $slack >= $::eco_gate_delay_slack} {
      continue
    }

    # Walk the tree below the gate for the least launch slack of its registers
    set room 1e30
    set registers 0
    set port_below 0
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^BUF} [[$load getMaster] getName]]} {
          lappend queue [[$load findITerm Y] getNet]
          continue
        }
        incr registers
        if {[dict exists $ports [$load getName]]} {
          set port_below 1
        }
        foreach output [$load getITerms] {
          if {![$output isOutputSignal]} {
            continue
          }
          set launch [get_property [get_pins [$load getName]/[[$output getMTerm] getName]] slack_max]
          if {[string is double -strict $launch]} {
            set room [expr {min($room, $launch)}]
          }
        }
      }
    }
    if {$port_below || $registers == 0 || $room < $::eco_gate_delay_room} {
      puts [format "eco clock gates: %s enable at %.1f ps left as it is (%d registers, %s)" [$inst getName] $slack \
        $registers [expr {$port_below ? "port registers below" : [format "launch room %.1f ps" $room]}]]
      continue
    }
    lappend chosen [list $inst $slack $registers $room]
  }

  # Put a buffer on the clock pin of each chosen gate
  set index 0
  foreach item $chosen {
    lassign $item inst slack registers room
    insert_buffer -buffer_cell $::eco_gate_delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
      -buffer_name eco${round}_gate_delay_buffer_$index -net_name eco${round}_gate_delay_$index
    puts [format "eco clock gates: %s enable at %.1f ps, clock delayed (%d registers, launch room %.1f ps)" \
      [$inst getName] $slack $registers $room]
    incr index
  }
  puts "eco clock gates: $index gates delayed"
  return $index
}

# Destroy the wires of every signal net and return how many were destroyed
proc destroy_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Return a field of a /proc file in GB
proc memory_gb {path field} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "$field:\\s+(\[0-9\]+) kB" $text -> kilobytes]} {
    stop_flow "no $field line in $path"
  }
  return [expr {$kilobytes / 1048576.0}]
}

set fill_cells {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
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

  # Legalize the new and resized cells only
  remove_fillers
  legalize_changes
  progress "round $round: cells legalized"

  # Route the changed nets globally
  lassign [cell_changes $round_start] added resized swapped changed_nets
  foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco nets: [llength $changed_nets] to reroute"
  if {$eco_full_reroute} {
    puts "eco route: wires of all [destroy_signal_wires] signal nets destroyed, the block is routed again from a new global route"
    global_route -allow_congestion -congestion_iterations $congestion_iterations
  } else {
    global_route -end_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations
    if {$eco_route eq "guides"} {
      puts "eco route: wires of all [destroy_signal_wires] signal nets destroyed, the block is routed again along the kept global routes"
    }
  }
  progress "round $round: changed nets routed globally"

  # Fill the rows again before routing
  filler_placement -prefix FILL_ $fill_cells
  global_connect

  # Free the timing data and wait for the router's memory
  clear_timing
  while {1} {
    set free [memory_gb /proc/meminfo MemAvailable]
    set needed [expr {$eco_route_peak_gb - [memory_gb /proc/self/status VmRSS]}]
    if {$free >= $needed} {
      break
    }
    progress [format "round %d: %.1f GB free, waiting for %.1f GB" $round $free $needed]
    after 120000
  }

  # Route the changes
  puts [format "eco route: %d threads, at most %d passes, %.1f GB free" $::env(THREADS) $route_iterations $free]
  # The router can stop on a pin without an access point (DRT-1231) on a net that the ECO
  # did not touch, where a moved neighbour now covers the old access. When only the
  # changed nets are routed, the wire of that pin's net is destroyed and the route run
  # again, up to eco_access_retries times. The other modes destroy every signal wire
  # above, as the global and detailed-route stages start, which never met it.
  for {set attempt 0} {1} {incr attempt} {
    file delete $report_dir/${report_prefix}_route_drc.rpt
    set failed [catch {tee -variable route_log "detailed_route -droute_end_iter $route_iterations \
      -or_seed $route_seed -verbose 1 -output_drc $report_dir/${report_prefix}_route_drc.rpt"} message]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![llength $pins] || $eco_route ne "changed" || $attempt >= $eco_access_retries} {
      stop_flow "the ECO route stopped ($message)"
    }
    foreach {line pin} $pins {
      # The router prints the database name, whose brackets keep their backslashes.
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        stop_flow "the ECO route stopped on $pin, whose instance is not in the block"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco route: no access point at $pin, wire of [$net getName] destroyed"
    }
  }
  progress "round $round: detailed route done"

  # Count the router's markers
  if {![file exists $report_dir/${report_prefix}_route_drc.rpt]} {
    stop_flow "the router wrote no marker report"
  }
  set file [open $report_dir/${report_prefix}_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "eco route markers: $markers"
  if {$markers > 0} {
    puts "FLOW WARNING: the ECO route ended with $markers markers; see ${report_prefix}_route_drc.rpt"
  }

  # Stop on an unrouted net
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    stop_flow "[llength $unrouted] nets have no wire after the ECO route, such as [lrange $unrouted 0 2]"
  }

  global_connect
  check_supply_pins
  check_macros
  write_db $eco_odb
  incr total_added [llength $added]
  incr total_resized [llength $resized]
  incr total_swapped [llength $swapped]
  incr rounds_done
  progress "round $round: database written"
}

# Report the worst paths of the functional mode
foreach corner {ss ff} {
  tee -quiet -file $report_dir/${report_prefix}_setup_$corner.rpt "report_checks -scenes $corner -path_delay max \
    -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1"
  tee -quiet -file $report_dir/${report_prefix}_hold_$corner.rpt "report_checks -scenes $corner -path_delay min \
    -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1"
}
puts "eco: $rounds_done rounds routed, $total_added cells added, $total_resized resized, $total_swapped swapped to another Vt"
progress "reports written"
