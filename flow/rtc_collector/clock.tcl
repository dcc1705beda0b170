# rtc_collector clock tree

# Tree cells and wires
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# Trunk
# core_clk enters at the west edge near the top of the die. Its trunk drops through
# the empty west end to the middle of the south channel and runs east to the core
# centre, from where the tree builder branches it out to the bank pairs.
set clock_trunk_port core_clk
set clock_trunk_y 36.0
set clock_trunk_spacing 100.0
set clock_trunk_buffer BUFx12_ASAP7_75t_L

# Macro clocks
# The macros sample address and data 50 ps after the edge at every corner. Their clock
# pins are taken off the tree before it is built and hung on it afterwards 60 to 100 ps
# (fast corner) ahead of the earliest register that drives them, so that skew and not
# delay cells meets that hold. The window is judged at the fast corner because the
# lead grows at the slow one.
set macro_clock_lead {60 100}
set macro_clock_corner ff
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_clock_passes 8
set macro_clock_reach 150.0

# Clock gates
# A gate whose registers spread wider than clock_gate_span, or number more than
# clock_gate_sinks, is cloned, one gate to each part of its registers along x, so that every
# gate stands beside the cluster that it drives. A small cluster keeps the subtree below the
# gate short, which brings the gate's clock, and so its enable deadline, near its registers'.
set clock_gate_span 60.0
set clock_gate_sinks 40

# The tree builder balances each gated subtree on its average, and leaves some gates'
# registers well ahead of the mean of all registers. Such a gate gets a buffer on its
# clock pin, which moves its registers towards the mean and its enable deadline later.
set clock_gate_window 15.0
set clock_gate_passes 6

# The global-route stage balances the gates again on its routed estimates, where route-e's
# gated registers came out 78 ps ahead of the mean against 47 ps at the tree. It names its
# buffers with a prefix of its own and times each pass by its own command.
set clock_gate_prefix gate
set clock_gate_timing {estimate_parasitics -placement}
set clock_gate_legalize detailed_placement

# A gate whose registers capture an SRAM's read data alone stays as the tree left it when
# clock_gate_keep_macro_capture is set, as the global-route stage sets it. The SRAM clock
# leads those registers by design, and the global-route balance of comb-1 delayed their
# gates further: 1,074 of its 2,256 hold buffers went to the bank slices' capture
# registers (r3_data), and its hold repair, which reroutes each buffer on one thread,
# made the stage twice as long as head-1's.
set clock_gate_keep_macro_capture 0

# Port registers
# Sign-off holds every register on a port path within 5% of the period (47 ps) of the
# mean arrival of all registers, at every corner. The tree stage aims at 30 ps at SS, so
# that routing can move them, and delays early groups with buffers on their clock pins.
set port_register_window 30.0
set port_register_buffer BUFx2_ASAP7_75t_L
set port_register_passes 4

# The ECO stage balances the port registers again on extracted wires. It names its buffers
# with a prefix of its own, times each pass by its own command (the extracted parasitics
# with the changed nets estimated over them) and legalizes only the cells it added.
set port_balance_prefix port
set port_balance_timing {estimate_parasitics -placement}
set port_balance_legalize detailed_placement

# Repair after the tree
# repair_design works to the Liberty limits that sign-off uses, with margin for routing.
set slew_margin 20
set cap_margin 20
set setup_repair_tns 0
set hold_margin 10

# Return the clock and the early and late rising arrivals of a pin at one corner
proc clock_arrival {pin corner} {
  tee -quiet -variable text "report_arrival -scene $corner $pin"
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      return [list $clock $early $late]
    }
  }
  return {}
}

# Lay the trunk from the clock port down to the channel and east to the centre
proc build_clock_trunk {} {
  global clock_trunk_port clock_trunk_y clock_trunk_spacing clock_trunk_buffer
  set block [ord::get_db_block]
  set port [$block findBTerm $clock_trunk_port]
  set port_net [$port getNet]
  set core [$block getCoreArea]
  set box [$port getBBox]
  set start_x [expr {[$core xMin] + [ord::microns_to_dbu 5.0]}]
  set start_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set trunk_y [ord::microns_to_dbu $clock_trunk_y]
  set end_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set drop [expr {abs($start_y - $trunk_y)}]
  set length [expr {$drop + $end_x - $start_x}]
  set count [expr {int(ceil(double($length) / [ord::microns_to_dbu $clock_trunk_spacing])) + 1}]
  set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set master [[ord::get_db] findMaster $clock_trunk_buffer]
  set driver $port_net
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / ($count - 1)}]
    if {$distance <= $drop} {
      set x $start_x
      set y [expr {$start_y + ($trunk_y > $start_y ? $distance : -$distance)}]
    } else {
      set x [expr {$start_x + $distance - $drop}]
      set y $trunk_y
    }
    set buffer [odb::dbInst_create $block $master clock_trunk_buffer_$index]
    set net [odb::dbNet_create $block clock_trunk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driver $net
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driver
  }
  global_connect
  puts [format "clock trunk: %d buffers over %.0f um to (%.1f, %.1f)" $count [ord::dbu_to_microns $length] \
    [ord::dbu_to_microns $end_x] [ord::dbu_to_microns $trunk_y]]
}

# Return the net of the port that feeds a clock net through buffers
proc clock_source_net {net} {
  while {![llength [$net getBTerms]]} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Take every macro clock pin off its net and return {instance pin source} for each
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set iterm [$inst findITerm [$pin port_name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list [$inst getName] [$pin port_name] [[clock_source_net $net] getName]]
      $iterm disconnect
    }
  }
  puts "macro clocks: [llength $detached] pins taken off the tree"
  return $detached
}

# List the free-running tree below a net as {net driver x y}, stopping at clock gates
proc clock_taps {root} {
  set block [ord::get_db_block]
  set taps {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend taps [list $output [$inst getName]/Y $x $y]
      lappend queue $output
    }
  }
  return $taps
}

# Return the clock pins of the registers that drive the data pins checked against a macro clock pin
proc macro_drivers {instance clock_pin} {
  set cell [get_cells $instance]
  set checked {}
  foreach arcs [[get_property $cell liberty_cell] timing_arc_sets] {
    if {[$arcs role] eq "hold" && [[$arcs from] bus_name] eq $clock_pin} {
      lappend checked [[$arcs to] bus_name]
    }
  }
  set data {}
  foreach pin [get_pins -of_objects $cell] {
    if {[$pin port_name] in $checked} {
      lappend data $pin
    }
  }
  set drivers {}
  foreach pin [get_fanin -to $data -startpoints_only -flat] {
    if {![$pin is_top_level_port] && [get_property $pin is_clock]} {
      lappend drivers $pin
    }
  }
  return $drivers
}

# Pick a tap within reach of the macro pin that lands the macro clock nearest its target,
# predicting the delay of the buffer and its wire as an offset and a part that grows with
# the distance. Among the taps that land within the tolerance the nearest is taken.
proc pick_tap {taps arrivals target tolerance x y offset per_dbu reach} {
  set best {}
  set best_cost {}
  foreach tap $taps {
    lassign $tap net driver tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    set miss [expr {abs([dict get $arrivals $driver] + $offset + $per_dbu * $distance - $target)}]
    set cost [expr {$miss <= $tolerance ? $distance : 1e12 + $miss}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

# Measure the arrival at each tap driver
proc tap_arrivals {taps corner} {
  set arrivals {}
  dict for {root list} $taps {
    foreach tap $list {
      set driver [lindex $tap 1]
      dict set arrivals $driver [lindex [clock_arrival [get_pins $driver] $corner] 1]
    }
  }
  return $arrivals
}

# Hang each detached macro clock pin on the register tree through a pair of buffers. The
# first stands beside the tap's driver, so that the tap sees one more input and the long
# wire to the macro delays only the macro clock, and the second drives the macro pin.
# The first pass guesses the delay of the pair and its wire. Each later pass fits that
# delay to the wire's length, keeps each pin's own deviation from the fit, and moves the
# pins whose lead missed the window.
proc attach_macro_clocks {detached} {
  global macro_clock_lead macro_clock_corner macro_clock_buffer macro_clock_passes macro_clock_reach
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $macro_clock_buffer]
  set reach [ord::microns_to_dbu $macro_clock_reach]
  lassign $macro_clock_lead lead_min lead_max
  set lead_mid [expr {($lead_min + $lead_max) / 2.0}]
  set tolerance [expr {($lead_max - $lead_min) / 4.0}]
  set fixed 25.0
  set per_dbu 0.0

  # Collect the taps of each root net
  set taps {}
  foreach root [lsort -unique [lmap entry $detached {lindex $entry 2}]] {
    dict set taps $root [clock_taps [$block findNet $root]]
  }
  set arrivals [tap_arrivals $taps $macro_clock_corner]

  # Insert a pair of buffers for each pin
  set items {}
  set index 0
  foreach entry $detached {
    lassign $entry instance pin root
    set drivers [macro_drivers $instance $pin]
    if {![llength $drivers]} {
      stop_flow "no clocked register drives $instance/$pin"
    }
    set iterm [[$block findInst $instance] findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set earliest [tcl::mathfunc::min {*}[lmap driver $drivers {lindex [clock_arrival $driver $macro_clock_corner] 1}]]
    set tap [pick_tap [dict get $taps $root] $arrivals [expr {$earliest - $lead_mid}] $tolerance $x $y \
      $fixed $per_dbu $reach]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set driver [odb::dbInst_create $block $master macro_clock_driver_$index]
    set wire [odb::dbNet_create $block macro_clock_wire_$index]
    set output [odb::dbNet_create $block macro_clock_$index]
    $wire setSigType CLOCK
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $tap 0]
    [$buffer findITerm Y] connect $wire
    [$driver findITerm A] connect $wire
    [$driver findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [lindex $tap 2] [lindex $tap 3]
    $buffer setPlacementStatus PLACED
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend items [list $buffer $iterm $root $tap $drivers $x $y]
    incr index
  }
  global_connect

  # Measure, fit the delay and move the pins that missed the window
  for {set pass 1} {$pass <= $macro_clock_passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals [tap_arrivals $taps $macro_clock_corner]
    set measured {}
    set leads {}
    foreach item $items {
      lassign $item buffer iterm root tap drivers x y
      set arrival [lindex [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        $macro_clock_corner] 1]
      set earliest [tcl::mathfunc::min {*}[lmap driver $drivers {lindex [clock_arrival $driver $macro_clock_corner] 1}]]
      set lead [expr {$earliest - $arrival}]
      lappend leads $lead
      set distance [expr {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)}]
      lappend measured [list $distance [expr {$arrival - [dict get $arrivals [lindex $tap 1]]}] $lead $earliest]
    }
    set misses [llength [lmap lead $leads {expr {$lead < $lead_min || $lead > $lead_max ? $lead : [continue]}}]]
    puts [format "macro clocks: pass %d, lead %.1f to %.1f ps, %d outside the window" \
      $pass [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $misses]
    if {!$misses || $pass == $macro_clock_passes} {
      break
    }

    # Fit delay = fixed + per_dbu * distance by least squares
    set count [llength $measured]
    set sum_d 0.0
    set sum_t 0.0
    set sum_dd 0.0
    set sum_dt 0.0
    foreach sample $measured {
      lassign $sample distance delay
      set sum_d [expr {$sum_d + $distance}]
      set sum_t [expr {$sum_t + $delay}]
      set sum_dd [expr {$sum_dd + $distance * $distance}]
      set sum_dt [expr {$sum_dt + $distance * $delay}]
    }
    set spread [expr {$count * $sum_dd - $sum_d * $sum_d}]
    set per_dbu [expr {$spread > 0 ? max(0.0, ($count * $sum_dt - $sum_d * $sum_t) / $spread) : 0.0}]
    set fixed [expr {($sum_t - $per_dbu * $sum_d) / $count}]

    foreach item $items sample $measured {
      lassign $item buffer iterm root tap drivers x y
      lassign $sample distance delay lead earliest
      if {$lead >= $lead_min && $lead <= $lead_max} {
        continue
      }
      set residual [expr {$delay - $fixed - $per_dbu * $distance}]
      set tap [pick_tap [dict get $taps $root] $arrivals [expr {$earliest - $lead_mid}] $tolerance $x $y \
        [expr {$fixed + $residual}] $per_dbu $reach]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $tap 0]
      $buffer setLocation [lindex $tap 2] [lindex $tap 3]
      set position [lsearch -exact $items $item]
      lset items $position [list $buffer $iterm $root $tap $drivers $x $y]
    }
  }
  detailed_placement
}

# Move each clock gate to the middle of its registers, and clone a gate whose registers
# spread wider than clock_gate_span or number more than clock_gate_sinks, splitting them by
# x into equal parts
proc place_clock_gates {} {
  global clock_gate_span clock_gate_sinks
  set block [ord::get_db_block]
  set span_limit [ord::microns_to_dbu $clock_gate_span]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set sinks [lsort -integer -index 0 $sinks]
    set span [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
    set parts [expr {max(1, int(ceil(double($span) / $span_limit)), \
      int(ceil(double([llength $sinks]) / $clock_gate_sinks)))}]
    set size [expr {int(ceil(double([llength $sinks]) / $parts))}]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {![llength $group]} {
        continue
      }
      set gate $inst
      if {$part > 0} {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part$part]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_part$part]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $gate setPlacementStatus PLACED
      incr gates
    }
  }
  global_connect
  detailed_placement
  puts "clock gates: $gates placed at their registers, $clones of them clones"
}

# Return the clock pin of one register behind a clock gate, or nothing
proc clock_gate_register {gate} {
  set net [[$gate findITerm GCLK] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # The tree builder's dummy loads (clkload*) balance a net and clock no register.
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set next $output
      }
    }
    set net $next
  }
  return {}
}

# Return 1 if a register's data input comes from macro outputs alone
proc captures_macro {register} {
  set starts 0
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[$start is_top_level_port]} {
        return 0
      }
      if {![[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
        return 0
      }
      incr starts
    }
  }
  return [expr {$starts > 0}]
}

# Delay each clock gate whose registers arrive more than clock_gate_window ahead of the
# mean arrival of all registers of their clock at SS
proc balance_clock_gates {} {
  global clock_gate_window clock_gate_passes port_register_buffer
  global clock_gate_prefix clock_gate_timing clock_gate_legalize clock_gate_keep_macro_capture
  set gates {}
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [clock_gate_register $inst]
      if {$pin eq ""} {
        continue
      }
      if {$clock_gate_keep_macro_capture && [captures_macro [$pin instance]]} {
        incr kept
        continue
      }
      lappend gates [list $inst $pin]
    }
  }
  if {$clock_gate_keep_macro_capture} {
    puts "clock gates: $kept gates of SRAM capture registers kept as they are"
  }
  set delayed 0
  for {set pass 1} {$pass <= $clock_gate_passes} {incr pass} {
    uplevel #0 $clock_gate_timing
    set means {}
    set early {}
    set worst_early 0.0
    set worst_late 0.0
    foreach entry $gates {
      lassign $entry gate pin
      set arrival [clock_arrival $pin ss]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival clock early_arrival late_arrival
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock ss]
      }
      set offset [expr {($early_arrival + $late_arrival) / 2.0 - [dict get $means $clock]}]
      set worst_early [expr {min($worst_early, $offset)}]
      set worst_late [expr {max($worst_late, $offset)}]
      if {$offset < -$clock_gate_window} {
        lappend early $gate
      }
    }
    puts [format "clock gates: pass %d, registers %.1f to %.1f ps from the mean at ss, %d early gates" \
      $pass $worst_early $worst_late [llength $early]]
    if {![llength $early] || $pass == $clock_gate_passes} {
      break
    }
    foreach gate $early {
      insert_buffer -buffer_cell $port_register_buffer -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name ${clock_gate_prefix}_delay_buffer_$delayed -net_name ${clock_gate_prefix}_delay_$delayed
      incr delayed
    }
    uplevel #0 $clock_gate_legalize
  }
  puts "clock gates: $delayed early gates delayed"
}

# Return the clock pins of the registers on port paths, clock gates left out
proc port_register_pins {} {
  set registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] [$pin instance]
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] [$pin instance]
    }
  }
  set pins {}
  dict for {name inst} $registers {
    if {[regexp {^ICG} [get_property $inst ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Bring the port registers within the window of the mean arrival of all registers of their
# clock, midway between early and late as sign-off measures it. An early group of one clock
# net gets a buffer on its pins. A late group moves to a buffer of its own, hung from the
# tap of the free-running tree that lands it nearest the mean.
proc balance_port_registers {} {
  global port_register_window port_register_buffer port_register_passes macro_clock_reach
  global port_balance_prefix port_balance_timing port_balance_legalize
  set pins [port_register_pins]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set reach [ord::microns_to_dbu $macro_clock_reach]
  set delayed 0
  set moved 0
  set taps {}
  for {set pass 1} {$pass <= $port_register_passes} {incr pass} {
    uplevel #0 $port_balance_timing
    set means {}
    set early_groups {}
    set late_groups {}
    set worst_early 0.0
    set worst_late 0.0
    foreach pin $pins {
      set arrival [clock_arrival $pin ss]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival clock early late
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock ss]
      }
      set offset [expr {($early + $late) / 2.0 - [dict get $means $clock]}]
      set worst_early [expr {min($worst_early, $offset)}]
      set worst_late [expr {max($worst_late, $offset)}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$offset < -$port_register_window} {
        dict lappend early_groups [$net getName] [list $pin $offset]
      } elseif {$offset > $port_register_window} {
        dict lappend late_groups [$net getName] [list $pin $offset]
      }
    }
    puts [format "port registers: pass %d, %.1f to %.1f ps from the mean at ss, %d early and %d late groups" \
      $pass $worst_early $worst_late [dict size $early_groups] [dict size $late_groups]]
    if {(![dict size $early_groups] && ![dict size $late_groups]) || $pass == $port_register_passes} {
      break
    }

    # Delay each early group by a buffer
    dict for {net group} $early_groups {
      insert_buffer -buffer_cell $port_register_buffer -load_pins [lmap item $group {lindex $item 0}] \
        -buffer_name ${port_balance_prefix}_delay_buffer_$delayed -net_name ${port_balance_prefix}_delay_$delayed
      incr delayed
    }

    # Hang each late group from an earlier tap
    set tap_arrivals_now {}
    dict for {net_name group} $late_groups {
      set net [$block findNet $net_name]
      set root [clock_source_net $net]
      if {![dict exists $taps [$root getName]]} {
        dict set taps [$root getName] [clock_taps $root]
      }
      set root_taps [dict get $taps [$root getName]]
      if {![dict exists $tap_arrivals_now [$root getName]]} {
        set arrivals {}
        foreach tap $root_taps {
          set driver [lindex $tap 1]
          dict set arrivals $driver [lindex [clock_arrival [get_pins $driver] ss] 1]
        }
        dict set tap_arrivals_now [$root getName] $arrivals
      }
      set arrivals [dict get $tap_arrivals_now [$root getName]]
      set sum_x 0
      set sum_y 0
      set offsets {}
      set iterms {}
      foreach item $group {
        set iterm [sta::sta_to_db_pin [lindex $item 0]]
        lappend iterms $iterm
        lappend offsets [lindex $item 1]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set current [lindex [clock_arrival [lindex $group 0 0] ss] 1]
      set mean_offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set tap [pick_tap $root_taps $arrivals [expr {$current - $mean_offset}] 5.0 $x $y 25.0 0.00005 $reach]
      if {$tap eq ""} {
        continue
      }
      # A group that already hangs from a balancing buffer (of the tree stage or of this
      # pass) moves with that buffer to the new tap.
      if {[regexp {^(port|eco[0-9]+_port)_clock_([0-9]+)$} $net_name -> prefix index]} {
        set buffer [$block findInst ${prefix}_clock_buffer_$index]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $tap 0]
        continue
      }
      set buffer [odb::dbInst_create $block $master ${port_balance_prefix}_clock_buffer_$moved]
      set output [odb::dbNet_create $block ${port_balance_prefix}_clock_$moved]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [lindex $tap 0]
      [$buffer findITerm Y] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr moved
    }
    global_connect
    uplevel #0 $port_balance_legalize
  }
  puts "port registers: $delayed early groups delayed, $moved late groups moved to earlier taps"
}
