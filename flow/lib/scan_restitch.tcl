# Scan chain restitching by clock leaf

set scan_block [ord::get_db_block]

# Chains 0 to 13 on core_clk, 14 and 15 on fab_clk
set scan_chain_counts {core_clk 14 fab_clk 2}

# A link longer than 30 um gets a buffer beside its driver, and a longer one a buffer every
# 150 um or less, because no stage after the tree repairs slew or load. Many QN nets are
# near the slew limit with their functional loads alone.
set scan_link_unbuffered 30.0
set scan_link_spacing 150.0

# A QN that is already slower than this at its functional loads gets a buffer for its link
# whatever the length, because a few more fF take such nets past the 320 ps limit.
set scan_slow_driver 200.0

# Find the driving pin of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a net back through buffers and inverters to a QN pin or an input port. Returns
# {flop inst cells}, {port name cells} or {other description cells}, where cells lists the
# buffers and inverters passed, nearest the start first.
proc scan_source {net} {
  set cells {}
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $cells]
      }
    }
    set iterm [net_driver $net]
    if {$iterm eq ""} {
      return [list other "the undriven net [$net getName]" $cells]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "QN"} {
      return [list flop $inst $cells]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return [list other "[$inst getName] ($master)" $cells]
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list other "an unconnected pin" $cells]
}

# Walk every chain from scan_in to scan_out and return {domain flops} for each
proc walk_chains {} {
  set next {}
  foreach inst $::scan_flops {
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "other"} {
      stop_flow "SI of [$inst getName] comes from $source"
    }
    if {[dict exists $next $source]} {
      stop_flow "[expr {$kind eq "port" ? $source : [$source getName]}] feeds two SI pins"
    }
    dict set next $source $inst
  }
  set chains {}
  set index 0
  dict for {domain count} $::scan_chain_counts {
    for {set chain 0} {$chain < $count} {incr chain} {
      set source scan_in\[$index\]
      set walk {}
      while {[dict exists $next $source] && [llength $walk] <= [llength $::scan_flops]} {
        set source [dict get $next $source]
        lappend walk $source
      }
      set output [$::scan_block findBTerm scan_out\[$index\]]
      lassign [scan_source [$output getNet]] kind last
      if {![llength $walk] || $kind ne "flop" || $last ne [lindex $walk end]} {
        stop_flow "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
      }
      foreach inst $walk {
        if {[dict get $::flop_domain $inst] ne $domain} {
          stop_flow "chain $index on $domain holds [$inst getName] of [dict get $::flop_domain $inst]"
        }
      }
      lappend chains [list $domain $walk]
      incr index
    }
  }
  return $chains
}

# Print lengths, leaves, links across leaves, link length and the largest clock arrival
# step for each domain, and return a row of the chain list for each chain
proc chain_summary {chains} {
  set index 0
  set rows {}
  set totals {}
  set steps {}
  foreach entry $chains {
    lassign $entry domain walk
    lassign [[$::scan_block findBTerm scan_in\[$index\]] getFirstPinLocation] status x y
    set wire 0
    set longest 0
    set crossings 0
    set previous ""
    foreach inst $walk {
      lassign [$inst getLocation] next_x next_y
      set link [expr {abs($next_x - $x) + abs($next_y - $y)}]
      set wire [expr {$wire + $link}]
      set longest [expr {max($longest, $link)}]
      if {$previous ne ""} {
        if {[dict get $::flop_leaf $previous] ne [dict get $::flop_leaf $inst]} {
          incr crossings
        }
        set step [expr {abs([dict get $::flop_arrival $inst] - [dict get $::flop_arrival $previous])}]
        if {![dict exists $steps $domain] || $step > [dict get $steps $domain]} {
          dict set steps $domain $step
        }
      }
      set x $next_x
      set y $next_y
      set previous $inst
    }
    lassign [[$::scan_block findBTerm scan_out\[$index\]] getFirstPinLocation] status out_x out_y
    set link [expr {abs($out_x - $x) + abs($out_y - $y)}]
    set wire [expr {$wire + $link}]
    set longest [expr {max($longest, $link)}]
    lappend rows [list $index $domain [llength $walk] $wire $longest [lindex $walk 0] [lindex $walk end]]
    dict lappend totals $domain [list [llength $walk] $crossings $wire]
    incr index
  }
  dict for {domain list} $totals {
    set lengths [lmap item $list {lindex $item 0}]
    set crossings [tcl::mathop::+ {*}[lmap item $list {lindex $item 1}]]
    set wire [tcl::mathop::+ {*}[lmap item $list {lindex $item 2}]]
    puts [format "scan_restitch: %s: %d chains, %d leaves, %d to %d flops, links crossing leaves: %d, total link length %.0f um" \
      $domain [llength $list] [dict get $::domain_leaves $domain] [tcl::mathfunc::min {*}$lengths] \
      [tcl::mathfunc::max {*}$lengths] $crossings [ord::dbu_to_microns $wire]]
    puts [format "scan_restitch: %s: largest clock arrival step between linked flip-flops at ff: %.1f ps" \
      $domain [dict get $steps $domain]]
  }
  return $rows
}

# Order items {x y payload} into a short open path from (x, y), nearest neighbour first
# and then 2-opt, and return the payloads
proc short_path {items x y} {
  set start [list $x $y]
  set path {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend path $item
    lassign $item x y
  }
  set count [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      lassign [expr {$i ? [lindex $path [expr {$i - 1}]] : $start}] ax ay
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $path $i] bx by
        lassign [lindex $path $j] cx cy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) - abs($ax - $cx) - abs($ay - $cy)}]
        if {$j + 1 < $count} {
          lassign [lindex $path [expr {$j + 1}]] dx dy
          set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
        }
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap item $path {lindex $item 2}]
}

# Visit the clock tree below a net depth first, its own flip-flops and its branches in a
# short path from where the chain stands, and append the flip-flops to tree_order
proc walk_tree {net} {
  global tree_children leaf_units leaf_centres subtree_sums path_x path_y tree_order
  set items {}
  if {[dict exists $leaf_units $net]} {
    lassign [dict get $leaf_centres $net] x y
    lappend items [list $x $y [list leaf $net]]
  }
  if {[dict exists $tree_children $net]} {
    foreach child [dict get $tree_children $net] {
      lassign [dict get $subtree_sums $child] sum_x sum_y count
      lappend items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [list net $child]]
    }
  }
  foreach item [short_path $items $path_x $path_y] {
    lassign $item kind name
    if {$kind eq "net"} {
      walk_tree $name
      continue
    }
    foreach unit [short_path [dict get $leaf_units $name] $path_x $path_y] {
      lappend tree_order {*}$unit
      lassign [[lindex $unit end] getLocation] path_x path_y
    }
  }
}

# Move a point out of any macro and into the core
proc free_point {x y} {
  set core [$::scan_block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set x [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  return [list $x $y]
}

# Connect a load to a net, through buffers spread evenly along an L-shaped path from the
# driver when the link is long
proc connect_link {net from iterm to slow} {
  global scan_link_unbuffered scan_link_spacing scan_block scan_link_buffers
  lassign $from x y
  lassign $to to_x to_y
  set horizontal [expr {$to_x - $x}]
  set vertical [expr {$to_y - $y}]
  set length [expr {abs($horizontal) + abs($vertical)}]
  set count 0
  if {$slow || $length > [ord::microns_to_dbu $scan_link_unbuffered]} {
    set count [expr {max(1, int(ceil($length / double([ord::microns_to_dbu $scan_link_spacing]))))}]
  }
  set master [[ord::get_db] findMaster $::scan_buffer]
  for {set step 0} {$step < $count} {incr step} {
    set distance [expr {$length * $step / $count}]
    if {$distance <= abs($horizontal)} {
      set point [list [expr {$x + ($horizontal < 0 ? -$distance : $distance)}] $y]
    } else {
      set rest [expr {$distance - abs($horizontal)}]
      set point [list $to_x [expr {$y + ($vertical < 0 ? -$rest : $rest)}]]
    }
    set name scan_restitch_[llength $scan_link_buffers]
    set buffer [odb::dbInst_create $scan_block $master $name]
    set output [odb::dbNet_create $scan_block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[free_point {*}$point]
    $buffer setPlacementStatus PLACED
    lappend scan_link_buffers $buffer
    set net $output
  }
  $iterm connect $net
}

# Collect scan flip-flops and their clock leaves
set scan_flops {}
set flop_leaf {}
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    dict set flop_leaf $inst [[$inst findITerm CLK] getNet]
  }
}
if {[llength $scan_flops] == 0} {
  stop_flow "no scan flip-flops to restitch"
}

# Trace each leaf up through buffers and clock gates to its clock port
set tree_parent {}
set tree_children {}
set net_domain {}
foreach leaf [lsort -unique [dict values $flop_leaf]] {
  set net $leaf
  set path {}
  while {![dict exists $net_domain $net]} {
    if {$net eq "NULL"} {
      stop_flow "the clock leaf [$leaf getName] is not connected to a port"
    }
    set port [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    if {[llength $port]} {
      dict set net_domain $net [lindex $port 0]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      stop_flow "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set parent [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set parent [[$inst findITerm A] getNet]
    } else {
      stop_flow "clock net [$net getName] is driven by [$inst getName] ($master), neither a clock gate nor a buffer"
    }
    dict set tree_parent $net $parent
    dict lappend tree_children $parent $net
    lappend path $net
    set net $parent
  }
  foreach item $path {
    dict set net_domain $item [dict get $net_domain $net]
  }
}
set flop_domain {}
set leaf_domain {}
foreach inst $scan_flops {
  set domain [dict get $net_domain [dict get $flop_leaf $inst]]
  if {![dict exists $scan_chain_counts $domain]} {
    stop_flow "the clock of [$inst getName] comes from $domain, not from [join [dict keys $scan_chain_counts] { or }]"
  }
  dict set flop_domain $inst $domain
  dict set leaf_domain [dict get $flop_leaf $inst] $domain
}
set domain_leaves {}
foreach domain [dict values $leaf_domain] {
  dict incr domain_leaves $domain
}

# Find each synchronizer second stage, the only flip-flop in its domain whose D the first
# stage reaches through inverters and buffers
set second_stages {}
foreach inst $scan_flops {
  if {![regexp {\.first_stage} [$inst getName]]} {
    continue
  }
  set seconds {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "D" && [dict get $flop_domain $load] eq [dict get $flop_domain $inst]} {
          lappend seconds $load
        } elseif {[regexp {^(INV|BUF)} $master] && $pin eq "A"} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $seconds] != 1} {
    stop_flow "synchronizer stage [$inst getName] drives [llength $seconds] flip-flops in its domain, not one second stage"
  }
  dict set second_stages $inst [lindex $seconds 0]
}
if {[dict size $second_stages] == 0} {
  stop_flow "no synchronizer first stage found by the name *.first_stage*"
}
set paired [concat [dict keys $second_stages] [dict values $second_stages]]

# Group flip-flops by leaf. A first stage takes its second stage along, so that the pair
# stays together whatever leaf the second stage is on.
set leaf_units {}
set leaf_centres {}
set subtree_sums {}
foreach inst $scan_flops {
  if {[lsearch -exact [dict values $second_stages] $inst] >= 0} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $second_stages $inst]} {
    lappend unit [dict get $second_stages $inst]
  }
  lassign [$inst getLocation] x y
  dict lappend leaf_units [dict get $flop_leaf $inst] [list $x $y $unit]
}
dict for {leaf units} $leaf_units {
  set sum_x [tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]]
  set sum_y [tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]]
  set count [llength $units]
  dict set leaf_centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set net $leaf
  while {1} {
    if {[dict exists $subtree_sums $net]} {
      lassign [dict get $subtree_sums $net] old_x old_y old_count
      dict set subtree_sums $net [list [expr {$old_x + $sum_x}] [expr {$old_y + $sum_y}] [expr {$old_count + $count}]]
    } else {
      dict set subtree_sums $net [list $sum_x $sum_y $count]
    }
    if {![dict exists $tree_parent $net]} {
      break
    }
    set net [dict get $tree_parent $net]
  }
}
puts "scan_restitch: [llength $scan_flops] scan flip-flops on [dict size $leaf_units] clock leaves, [dict size $second_stages] synchronizer pairs"

# Measure clock arrivals at ff and QN slews on the tree as built. The tree does not change
# here, so one timing update serves the old and the new order.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_arrival {}
set slow_drivers {}
foreach inst $scan_flops {
  set arrival [clock_arrival [get_pins [$inst getName]/CLK] ff]
  if {$arrival eq ""} {
    stop_flow "no clock arrives at [$inst getName]"
  }
  dict set flop_arrival $inst [lindex $arrival 2]
  if {[get_property [get_pins [$inst getName]/QN] slew_max] > $scan_slow_driver} {
    dict set slow_drivers $inst 1
  }
}
progress "clock arrivals measured"
puts "scan_restitch: [dict size $slow_drivers] QN pins slower than $scan_slow_driver ps"

# Report the chains as stitched
puts "scan_restitch: chains as stitched"
set old_chains [walk_chains]
chain_summary $old_chains

# Order each domain by walking its tree from the first scan_in port. Each chain starts and
# ends on the free flip-flops nearest its own ports, and the rest of the tree order is cut
# into chain middles whose lengths differ by at most one.
set new_chains {}
set index 0
dict for {domain count} $scan_chain_counts {
  set tree_order {}
  lassign [[$scan_block findBTerm scan_in\[$index\]] getFirstPinLocation] status path_x path_y
  walk_tree [[$scan_block findBTerm $domain] getNet]
  if {[llength $tree_order] < 4 * $count} {
    stop_flow "$domain clocks only [llength $tree_order] flip-flops, too few for $count chains"
  }

  # Pick chain ends nearest the ports
  set candidates {}
  foreach inst $tree_order {
    if {$inst ni $paired} {
      lappend candidates $inst {*}[$inst getLocation]
    }
  }
  set chain_ends {}
  set taken {}
  set distances {scan_in {} scan_out {}}
  for {set chain 0} {$chain < $count} {incr chain} {
    set ends {}
    foreach side {scan_in scan_out} {
      lassign [[$scan_block findBTerm $side\[[expr {$index + $chain}]\]] getFirstPinLocation] status x y
      set best ""
      set best_distance Inf
      foreach {inst flop_x flop_y} $candidates {
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance && ![dict exists $taken $inst]} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        stop_flow "no free $domain flip-flop left to end chain [expr {$index + $chain}]"
      }
      dict set taken $best 1
      lappend ends $best
      dict lappend distances $side [ord::dbu_to_microns $best_distance]
    }
    lappend chain_ends $ends
  }
  set summary {}
  dict for {side list} $distances {
    lappend summary [format "%s largest %.1f um, mean %.1f um" $side [tcl::mathfunc::max {*}$list] \
      [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
  }
  puts "scan_restitch: $domain: chain ends from their ports: [join $summary {; }]"

  # Cut the rest in tree order
  set tree_order [lmap inst $tree_order {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
  set total [llength $tree_order]
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {$first + $total / $count + ($chain < $total % $count) - 1}]

    # Keep a synchronizer pair from being split by the cut, by moving the flip-flop before
    # the pair behind it
    if {[dict exists $second_stages [lindex $tree_order $last]]} {
      set other [lindex $tree_order [expr {$last - 1}]]
      if {$other in $paired} {
        stop_flow "chain $index ends its middle with two synchronizer pairs"
      }
      set tree_order [lreplace $tree_order [expr {$last - 1}] [expr {$last + 1}] {*}[lrange $tree_order $last [expr {$last + 1}]] $other]
    }
    lassign [lindex $chain_ends $chain] start end
    lappend new_chains [list $domain [list $start {*}[lrange $tree_order $first $last] $end]]
    set first [expr {$last + 1}]
    incr index
  }
}
progress "chains ordered"

# Take every SI and scan_out buffer off its old link
set old_cells {}
foreach inst $scan_flops {
  set si [$inst findITerm SI]
  lappend old_cells {*}[lindex [scan_source [$si getNet]] 2]
  $si disconnect
}
for {set index 0} {$index < [llength $new_chains]} {incr index} {
  set buffer [$scan_block findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} {
    stop_flow "no scan_out_buffer_$index"
  }
  set input [$buffer findITerm A]
  lappend old_cells {*}[lindex [scan_source [$input getNet]] 2]
  $input disconnect
}

# Remove the buffers and inverters that served the old links only, nearest the load first
set removed {}
foreach cell $old_cells {
  if {[dict exists $removed $cell]} {
    continue
  }
  set output [[$cell findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
    continue
  }
  dict set removed $cell 1
  odb::dbInst_destroy $cell
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
puts "scan_restitch: [dict size $removed] buffers of old links removed"

# Collect macro outlines with their halos, which new buffers keep out of
set macro_boxes {}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$scan_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Link each chain from scan_in through its flip-flops to the scan_out buffer, which is
# moved to the port
set scan_link_buffers {}
set index 0
foreach entry $new_chains {
  lassign $entry domain walk
  set port [$scan_block findBTerm scan_in\[$index\]]
  set net [$port getNet]
  lassign [$port getFirstPinLocation] status x y
  set slow 0
  foreach inst $walk {
    set location [$inst getLocation]
    connect_link $net [list $x $y] [$inst findITerm SI] $location $slow
    set slow [dict exists $slow_drivers $inst]
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block scan_link_[$inst getId]]
      $qn connect $net
    }
    lassign $location x y
  }
  set buffer [$scan_block findInst scan_out_buffer_$index]
  lassign [[$scan_block findBTerm scan_out\[$index\]] getFirstPinLocation] status out_x out_y
  set location [free_point $out_x $out_y]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  connect_link $net [list $x $y] [$buffer findITerm A] $location $slow
  incr index
}
puts "scan_restitch: [llength $scan_link_buffers] buffers on long links and after slow QN pins"

# Legalize the new and moved buffers
global_connect
detailed_placement
if {[catch {check_placement -verbose -report_file_name $report_dir/restitch_legality.rpt} message]} {
  stop_flow "placement is not legal after restitching ($message)"
}
check_supply_pins
progress "chains restitched"

# Walk the new chains and check them against the plan
puts "scan_restitch: chains restitched"
set walked [walk_chains]
foreach entry $walked planned $new_chains {
  if {[lindex $entry 1] ne [lindex $planned 1]} {
    stop_flow "a chain as linked differs from its planned order"
  }
}
set rows [chain_summary $walked]

# Rewrite the chain list
set report [open $report_dir/scan_chains.txt w]
puts $report "# Scan chains, written by flow/lib/scan_restitch.tcl"
puts $report "# Each SDFH stage inverts, so a chain of odd parity gives the complement of scan_in at scan_out."
puts $report "# si_um and longest_um are the Manhattan lengths of all SI links and of the longest, ports included."
puts $report "# A link is measured from flip-flop to flip-flop, whatever buffers it passes."
puts $report [format "%-5s %-8s %6s %-6s %7s %10s  %s" chain domain length parity si_um longest_um "first last"]
foreach row $rows {
  lassign $row index domain length wire longest first last
  puts $report [format "%-5d %-8s %6d %-6s %7.0f %10.1f  %s %s" $index $domain $length \
    [expr {$length % 2 ? "odd" : "even"}] [ord::dbu_to_microns $wire] [ord::dbu_to_microns $longest] \
    [string map {\\ {}} [$first getName]] [string map {\\ {}} [$last getName]]]
}
close $report
puts "scan_restitch: chain list in $report_dir/scan_chains.txt"
