# ECO stage: procedures shared by its passes

# Each pass sources this file after common.tcl and the design's settings, and sets
# eco_pass, eco_odb, spef_file, report_prefix and round_start before it calls them.

# Rename nets that share a name with an instance, and return how many were renamed
# The SPEF names a node of such a net like a pin of the instance, and the timer then
# drops part of the net's parasitics. The finish stage renames them in the same way.
proc rename_shadowed_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  return $renamed
}

# Read the routed database of a pass and set up routing as the route stage did
proc open_eco_database {source_odb} {
  read_db $source_odb
  if {![grt::have_routes]} {
    stop_flow "[file tail $source_odb] holds no global routes"
  }
  set ::block [ord::get_db_block]
  uplevel #0 {source $platform_dir/setRC.tcl}
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  dict for {layer adjustment} $::routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  progress "routed database read"
}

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
# ::hold_met is set to 1 if hold alone is met.
proc report_mode {mode} {
  set met 1
  set ::hold_met 1
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      if {$worst < 0} {
        set met 0
        if {$side eq "min"} {
          set ::hold_met 0
        }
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

# Legalize the cells that the round changed, route the changed nets (or, in full and
# guides mode, every signal net) and write the database
# The steps run in the caller's scope, the pass's round loop at the top level, whose
# variables they read and set.
proc route_changes {} {
  uplevel 1 {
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
}

# Report the worst paths of the functional mode at SS and FF
proc report_worst_paths {} {
  foreach corner {ss ff} {
    tee -quiet -file $::report_dir/${::report_prefix}_setup_$corner.rpt "report_checks -scenes $corner -path_delay max \
      -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1"
    tee -quiet -file $::report_dir/${::report_prefix}_hold_$corner.rpt "report_checks -scenes $corner -path_delay min \
      -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1"
  }
}

# Put a delay cell ahead of each endpoint of the loaded mode that still misses hold at SS
# or FF, where its setup slack leaves eco_hold_delay_setup_room, and return how many went in
# repair_timing -hold can leave a few endpoints unrepaired (RSZ-0064); this mends them.
proc insert_hold_delays {label} {
  set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set pins {}
  foreach end $ends {
    set pin [$end pin]
    dict set pins [get_full_name $pin] $pin
  }
  set index 0
  dict for {name pin} $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || $setup < $::eco_hold_delay_setup_room} {
      puts [format "eco hold delays, %s: %s at %s ps hold left as it is (setup slack %s ps)" $label $name $hold $setup]
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::eco_hold_delay_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_${label}_hold_delay_$index -net_name eco_${label}_hold_delay_net_$index
    puts [format "eco hold delays, %s: %s at %.1f ps hold, setup slack %.1f ps, delay cell eco_%s_hold_delay_%d" \
      $label $name $hold $setup $label $index]
    incr index
  }
  puts "eco hold delays, $label: $index delay cells"
  return $index
}
