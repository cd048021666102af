# ============================================================================
# scan_segments.tcl : derivative top's chains in segments by unit
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------
proc scan_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs, partition scan pins and scan outputs that a net reaches
# through buffers and inverters, each with the repeaters on the way and the
# inversions they add
proc scan_stops {net} {
  set stops   {}
  set seen    {}
  set pending [list [list $net {} 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net path inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend stops [list port $bterm $path $inversions]
      }
    }
    foreach iterm [scan_loads $net] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend stops [list block $iterm $path $inversions]
        }
      } elseif {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        lappend stops [list flop $iterm $path $inversions]
      } elseif {[scan_repeater $inst]} {
        set output [scan_output_net $inst]
        if {$output ne "NULL"} {
          set flip [string match INV* [$master getName]]
          lappend pending [list $output [concat $path [list $inst]] [expr {$inversions + $flip}]]
        }
      }
    }
  }
  return $stops
}

# Estimated wire of a link, from its driver through its repeaters to its load
proc scan_wire {from path to} {
  set length 0
  foreach inst $path {
    set point [scan_center $inst]
    set length [expr {$length + abs([lindex $point 0] - [lindex $from 0]) + abs([lindex $point 1] - [lindex $from 1])}]
    set from $point
  }
  return [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# The head net is the last net from scan_in that feeds nothing but one more
# repeater, and the tail pin the one nearest scan_out behind which there is
# nothing but repeaters, so port and repair buffers at either end stay.
# Repair drives some scan pins through an inverter from a functional
# inverter's output. Head and tail are therefore taken only where the
# repeaters kept invert an even number of times, so that a direct link keeps
# the polarity.
set chains {}
set partition_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set head [$bterm getNet]
  if {$head eq "NULL"} {
    utl::error FLW 980 "scan_in\[$index\] has no net"
  }
  set net   $head
  set flips 0
  while {[llength [$net getBTerms]] <= 1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || ![scan_repeater [[lindex $loads 0] getInst]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set net  [scan_output_net $inst]
    if {$net eq "NULL"} {
      break
    }
    incr flips [string match INV* [[$inst getMaster] getName]]
    if {$flips % 2 == 0} {
      set head $net
    }
  }
  set driver [scan_driver $head]
  set head_point [expr {$driver eq "NULL" ? [scan_port_center $bterm] : [scan_center [$driver getInst]]}]

  set stops [scan_stops $head]
  if {[llength $stops] == 1 && [lindex $stops 0 0] eq "block"} {
    incr partition_chains
    continue
  }

  set flops      {}
  set visited    {}
  set links      {}
  set inversions 0
  set from       $head_point
  while {[llength $stops] == 1 && [lindex $stops 0 0] eq "flop"} {
    lassign [lindex $stops 0] kind iterm path flips
    set inst [$iterm getInst]
    if {[dict exists $visited $inst]} {
      utl::error FLW 981 "scan chain $index loops at [$inst getName]"
    }
    dict set visited $inst 1
    lappend flops $inst
    lappend links [list $from $path [scan_center $inst]]
    set inversions [expr {$inversions + $flips + 1}]
    set from  [scan_center $inst]
    set qn    [[$inst findITerm QN] getNet]
    set stops [expr {$qn eq "NULL" ? {} : [scan_stops $qn]}]
  }
  if {[llength $stops] != 1 || [lindex $stops 0 1] ne [$block findBTerm "scan_out\[$index\]"]} {
    utl::error FLW 982 "scan chain $index breaks after [llength $flops] flops"
  }
  lassign [lindex $stops 0] kind port path flips
  incr inversions $flips

  set tail       $port
  set tail_point [scan_port_center $port]
  set kept       {}
  set walked     {}
  set net        [$port getNet]
  set flips      0
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || [llength [scan_loads $net]] + [llength [$net getBTerms]] != 1
        || ![scan_repeater [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    lappend walked $inst
    incr flips [string match INV* [[$inst getMaster] getName]]
    if {$flips % 2 == 0} {
      set kept       $walked
      set tail       [$inst findITerm A]
      set tail_point [scan_center $inst]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set dropped [lmap inst $path {expr {$inst in $kept ? [continue] : $inst}}]
  lappend links [list $from $dropped $tail_point]

  dict set chains $index [dict create head $head head_point $head_point tail $tail tail_point $tail_point \
    flops $flops links $links inversions $inversions]
}
if {[dict size $chains] == 0} {
  utl::error FLW 983 "no scan chain of this level's own flops"
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Each leaf net is followed up through buffers, inverters and gates to the
# port. Two leaves are as far apart as the nets from each to the first net
# they share, and a leaf belongs to the first clock gate above it, if any.
set leaves {}
foreach index [dict keys $chains] {
  foreach inst [dict get $chains $index flops] {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [dict exists $leaves $leaf]} {
      continue
    }
    set above {}
    set gate  ""
    set net   $leaf
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
      dict set above $net $level
      set driver [scan_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[string match ICG* $master]} {
        if {$gate eq ""} {
          set gate $source
        }
        set net [[$source findITerm CLK] getNet]
      } elseif {[scan_repeater $source]} {
        set net [[$source findITerm A] getNet]
      } else {
        break
      }
    }
    dict set leaves $leaf [list $above $gate]
  }
}

proc leaf_distance {leaves first second} {
  if {$first eq $second} {
    return 0
  }
  set second_above [lindex [dict get $leaves $second] 0]
  dict for {net level} [lindex [dict get $leaves $first] 0] {
    if {[dict exists $second_above $net]} {
      return [expr {$level + [dict get $second_above $net]}]
    }
  }
  return 1000
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
# A chain is a short path over its flops. A link between two leaves costs
# its length plus, for each tree level between them, 20 um behind one clock
# gate and 100 um across gates. At the top a short link across gates took
# about one hold buffer at its scan input, a link between leaves of one gate
# fewer, and a link inside a leaf almost none, so a leaf is left and entered
# again only where its flops lie far apart. The top's channels hold flops of
# many gated leaves side by side, so its chains stay much longer than a
# path by placement alone. A level whose links between leaves carry lock-up
# latches sets both costs to 0 (SCAN_LEAF_COST and SCAN_GATE_COST, in um).
set leaf_cost_um          [expr {[info exists ::env(SCAN_LEAF_COST)] ? $::env(SCAN_LEAF_COST) : 20}]
set gate_cost_um          [expr {[info exists ::env(SCAN_GATE_COST)] ? $::env(SCAN_GATE_COST) : 100}]
set ::scan_leaf_cost      [expr {round($leaf_cost_um * $dbu)}]
set ::scan_gate_cost      [expr {round($gate_cost_um * $dbu)}]
set ::scan_link_penalties {}

proc link_cost {leaves first second} {
  lassign $first  first_x  first_y  first_leaf
  lassign $second second_x second_y second_leaf
  set length [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
  if {$first_leaf eq $second_leaf || $first_leaf eq "" || $second_leaf eq ""} {
    return $length
  }
  set key "$first_leaf $second_leaf"
  if {![dict exists $::scan_link_penalties $key]} {
    set cost $::scan_leaf_cost
    if {[lindex [dict get $leaves $first_leaf] 1] ne [lindex [dict get $leaves $second_leaf] 1]} {
      set cost $::scan_gate_cost
    }
    dict set ::scan_link_penalties $key [expr {$cost * [leaf_distance $leaves $first_leaf $second_leaf]}]
  }
  return [expr {$length + [dict get $::scan_link_penalties $key]}]
}

# Nearest flop by link cost, from bins of 20 um. The cost is never below the
# length, so the search ends at the first ring beyond the best cost found.
proc cheapest_flop {leaves bins_name point bin_size max_reach} {
  upvar $bins_name bins
  lassign $point x y
  set column [expr {$x / $bin_size}]
  set row    [expr {$y / $bin_size}]
  set best {}
  set best_cost {}
  for {set reach 0} {$reach <= $max_reach} {incr reach} {
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $reach || ![info exists bins($i,$j)]} {
          continue
        }
        set index 0
        foreach entry $bins($i,$j) {
          set cost [link_cost $leaves $point [lrange $entry 1 3]]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $i $j $index $entry]
          }
          incr index
        }
      }
    }
    if {$best ne "" && $best_cost <= $reach * $bin_size} {
      break
    }
  }
  lassign $best i j index entry
  set bins($i,$j) [lreplace $bins($i,$j) $index $index]
  if {[llength $bins($i,$j)] == 0} {
    unset bins($i,$j)
  }
  return $entry
}

# Reversals of stretches up to 250 flops long, with the head and tail points
# fixed at the ends
proc shorten_path {leaves points head tail} {
  set count [llength $points]
  set window 250
  set improved 1
  for {set round 0} {$improved && $round < 40} {incr round} {
    set improved 0
    for {set i 0} {$i < $count} {incr i} {
      set before_i [expr {$i == 0 ? $head : [lrange [lindex $points [expr {$i - 1}]] 1 3]}]
      for {set j [expr {$i + 1}]} {$j < $count && $j <= $i + $window} {incr j} {
        set first [lrange [lindex $points $i] 1 3]
        set last  [lrange [lindex $points $j] 1 3]
        set after_j [expr {$j + 1 == $count ? $tail : [lrange [lindex $points [expr {$j + 1}]] 1 3]}]
        set before [expr {[link_cost $leaves $before_i $first] + [link_cost $leaves $last $after_j]}]
        set after  [expr {[link_cost $leaves $before_i $last] + [link_cost $leaves $first $after_j]}]
        if {$after < $before} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $points
}

proc path_order {flops leaves head tail dbu} {
  set bin_size [expr {20 * $dbu}]
  array set bins {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    lappend bins([expr {$x / $bin_size}],[expr {$y / $bin_size}]) \
      [list $inst $x $y [[$inst findITerm CLK] getNet]]
  }
  set die [[ord::get_db_block] getDieArea]
  set max_reach [expr {max([$die dx], [$die dy]) / $bin_size + 1}]

  set points {}
  set point [concat $head {""}]
  foreach inst $flops {
    set entry [cheapest_flop $leaves bins $point $bin_size $max_reach]
    lappend points $entry
    set point [lrange $entry 1 3]
  }
  set points [shorten_path $leaves $points [concat $head {""}] [concat $tail {""}]]
  return [lmap entry $points {lindex $entry 0}]
}

# Links whose ends sit on different leaves, and on different gates
proc leaf_changes {flops leaves} {
  set leaf_count 0
  set gate_count 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr leaf_count
      if {[lindex [dict get $leaves $leaf] 1] ne [lindex [dict get $leaves $previous] 1]} {
        incr gate_count
      }
    }
    set previous $leaf
  }
  return [list $leaf_count $gate_count]
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# Each segment holds the flops of one unit, which lie together in one channel
# under their own clock gates. The first pattern that matches an instance
# name wins. A flop that matches none joins the segment of its nearest flop.
set segment_patterns {
  force_fifo   {^u_force_fifo\.}
  bank0        {^u_broadcast\.g_slice\\?\[0\\?\]\.}
  bank1        {^u_broadcast\.g_slice\\?\[1\\?\]\.}
  bank2        {^u_broadcast\.g_slice\\?\[2\\?\]\.}
  bank3        {^u_broadcast\.g_slice\\?\[3\\?\]\.}
  broadcast    {^u_broadcast\.}
  force_write  {^u_force_write\.}
  sequencer    {^u_sequencer\.}
  tag_fifo     {^u_return\.u_tag_fifo\.}
  return       {^u_return\.}
  density      {^u_density_(fifo|mux)\.}
  control      {^u_control\.}
  pins         {^u_particle_pins\.}
}

# Segments of each chain from scan_in to scan_out. Both chains enter at the
# south-east corner and leave at the middle of the south edge. Chain 20
# runs up the east edge, west along the central channel, and down the west
# channel and the die's west edge. Chain 21 runs along the south edge to the
# west channel and climbs it through the force FIFO to the density FIFO.
set chain_plan {
  20 {bank1 bank3 return force_write sequencer bank2 broadcast bank0 pins tag_fifo control}
  21 {force_fifo density}
}

set all_flops {}
dict for {index chain} $chains {
  lappend all_flops {*}[dict get $chain flops]
}

set segment_flops {}
set unmatched {}
foreach inst $all_flops {
  set name [$inst getName]
  set found ""
  foreach {segment pattern} $segment_patterns {
    if {[regexp $pattern $name]} {
      set found $segment
      break
    }
  }
  if {$found eq ""} {
    lappend unmatched $inst
  } else {
    dict lappend segment_flops $found $inst
  }
}

# A flop that placement took more than 150 um from the median of its unit,
# such as the bank register that drives no slice pin, would pull its whole
# segment across the die. It joins the segment of its nearest flop instead.
set segment_reach [expr {150 * $dbu}]
dict for {segment members} $segment_flops {
  set xs [lsort -integer [lmap inst $members {lindex [scan_center $inst] 0}]]
  set ys [lsort -integer [lmap inst $members {lindex [scan_center $inst] 1}]]
  set middle [expr {[llength $members] / 2}]
  set median_x [lindex $xs $middle]
  set median_y [lindex $ys $middle]
  set kept {}
  foreach inst $members {
    lassign [scan_center $inst] x y
    if {abs($x - $median_x) + abs($y - $median_y) > $segment_reach} {
      lappend unmatched $inst
    } else {
      lappend kept $inst
    }
  }
  dict set segment_flops $segment $kept
}

foreach inst $unmatched {
  lassign [scan_center $inst] x y
  set best ""
  set best_distance ""
  dict for {segment members} $segment_flops {
    foreach member $members {
      lassign [scan_center $member] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best $segment
      }
    }
  }
  dict lappend segment_flops $best $inst
  utl::info FLW 850 "[$inst getName] joins segment $best"
}

# Every segment with flops stands in exactly one chain, and every chain
# of the plan exists
set planned {}
dict for {index segments} $chain_plan {
  if {![dict exists $chains $index]} {
    utl::error FLW 851 "scan chain $index of the segment plan was not stitched"
  }
  foreach segment $segments {
    if {[dict exists $planned $segment]} {
      utl::error FLW 852 "segment $segment stands in two chains"
    }
    dict set planned $segment $index
  }
}
dict for {segment members} $segment_flops {
  if {![dict exists $planned $segment]} {
    utl::error FLW 853 "segment $segment ([llength $members] flops) is on no chain"
  }
}
if {[dict size $chain_plan] != [dict size $chains]} {
  utl::error FLW 854 "[dict size $chains] chains stitched, [dict size $chain_plan] planned"
}

# ----------------------------------------------------------------------------
# Segment order
# ----------------------------------------------------------------------------
# Each segment is ordered by clock leaf from the chain's current point
# toward the next segment, so that it ends next to the flop of the next
# segment nearest to its own centre. The last segment ends toward scan_out.
proc segment_centre {members} {
  set x_sum 0
  set y_sum 0
  foreach inst $members {
    lassign [scan_center $inst] x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
}

proc nearest_point {members point} {
  lassign $point x y
  set best ""
  set best_distance ""
  foreach inst $members {
    set centre [scan_center $inst]
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $centre
    }
  }
  return $best
}

set total_flops [llength $all_flops]
dict for {index segments} $chain_plan {
  set segments [lmap segment $segments {
    expr {[dict exists $segment_flops $segment] ? $segment : [continue]}
  }]
  set from  [dict get $chains $index head_point]
  set order {}
  for {set position 0} {$position < [llength $segments]} {incr position} {
    set segment [lindex $segments $position]
    set members [dict get $segment_flops $segment]
    if {$position + 1 < [llength $segments]} {
      set next   [dict get $segment_flops [lindex $segments [expr {$position + 1}]]]
      set toward [nearest_point $next [segment_centre $members]]
    } else {
      set toward [dict get $chains $index tail_point]
    }
    set part [path_order $members $leaves $from $toward $dbu]
    set join [scan_wire $from {} [scan_center [lindex $part 0]]]
    set inside 0
    for {set i 1} {$i < [llength $part]} {incr i} {
      set inside [expr {$inside + [scan_wire [scan_center [lindex $part [expr {$i - 1}]]] {} [scan_center [lindex $part $i]]]}]
    }
    lassign [leaf_changes $part $leaves] leaf_count gate_count
    utl::info FLW 855 [format "scan chain %s segment %s: %d flops on %d leaves, %d leaf and %d gate changes, join %.0f um, inside %.0f um" \
      $index $segment [llength $part] [llength [lsort -unique [lmap inst $part {[$inst findITerm CLK] getNet}]]] \
      $leaf_count $gate_count [expr {$join / double($dbu)}] [expr {$inside / double($dbu)}]]
    lappend order {*}$part
    set from [scan_center [lindex $part end]]
  }
  dict set chains $index order $order
  utl::info FLW 856 [format "scan chain %s: %d segments, %d flops, %.0f%% of the top's scan flops" \
    $index [llength $segments] [llength $order] [expr {100.0 * [llength $order] / $total_flops}]]
}

set reordered [concat {*}[lmap index [dict keys $chains] {dict get $chains $index order}]]
if {[lsort $reordered] ne [lsort $all_flops]} {
  utl::error FLW 857 "the segments hold [llength $reordered] flops, the chains [llength $all_flops]"
}

# ----------------------------------------------------------------------------
# Rewire
# ----------------------------------------------------------------------------
# Every scan input of both chains is taken off its old link before any is
# joined, since a flop may change chains. Each is then joined straight to
# the QN net of its new predecessor. Repeaters that fed only old links are
# removed after all chains are done.
set old_repeaters {}
set wire_before 0
dict for {index chain} $chains {
  foreach link [dict get $chain links] {
    lassign $link from path to
    set wire_before [expr {$wire_before + [scan_wire $from $path $to]}]
    lappend old_repeaters {*}[lmap inst $path {$inst getName}]
  }
}
foreach inst $all_flops {
  [$inst findITerm SI] disconnect
}

set totals {0 0 0}
dict for {index chain} $chains {
  set order [dict get $chain order]
  set tail  [dict get $chain tail]
  $tail disconnect

  set previous [dict get $chain head]
  set from     [dict get $chain head_point]
  set wire_after 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set to [scan_center $inst]
    set wire_after [expr {$wire_after + [scan_wire $from {} $to]}]
    set from $to
    set previous [[$inst findITerm QN] getNet]
  }
  $tail connect $previous
  set wire_after [expr {$wire_after + [scan_wire $from {} [dict get $chain tail_point]]}]

  lassign [leaf_changes [dict get $chain flops] $leaves] leaf_before
  lassign [leaf_changes $order $leaves] leaf_after gate_after
  utl::info FLW 858 [format "scan chain %s: %d to %d flops, leaf changes %d to %d, gate changes %d, scan input wire %.0f um" \
    $index [llength [dict get $chain flops]] [llength $order] $leaf_before $leaf_after $gate_after \
    [expr {$wire_after / double($dbu)}]]
  set totals [lmap sum $totals value [list $leaf_before $leaf_after $wire_after] {expr {$sum + $value}}]
}

# Old repeaters are removed once nothing hangs on them, from the scan input
# back, and their nets with them
set removed 0
set pending [lsort -unique $old_repeaters]
while {[llength $pending] > 0} {
  set next {}
  foreach name $pending {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [scan_output_net $inst]
    if {$output ne "NULL" && [llength [scan_loads $output]] + [llength [$output getBTerms]] > 0} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL" && [llength [scan_loads $input]] + [llength [$input getBTerms]] == 0} {
      set driver [scan_driver $input]
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $input
      } elseif {[scan_repeater [$driver getInst]]} {
        lappend next [[$driver getInst] getName]
      }
    }
  }
  set pending $next
}
lassign $totals leaf_before leaf_after wire_after
utl::info FLW 859 [format "scan segments: %d chains, leaf changes %d to %d, scan input wire %.0f to %.0f um, %d old link repeaters removed, %d chains left to the partitions" \
  [dict size $chains] $leaf_before $leaf_after [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}] \
  $removed $partition_chains]

# ----------------------------------------------------------------------------
# Chains traced again
# ----------------------------------------------------------------------------
# Each chain must shift its new flops, in order, to its own scan_out, and
# every flop of the stitched chains must stand on exactly one chain. Every
# link now inverts once, so a chain inverts with the parity of its length.
set traced {}
dict for {index chain} $chains {
  set net   [dict get $chain head]
  set flops {}
  set inversions 0
  while {1} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      utl::error FLW 987 "scan chain $index reaches [llength $stops] ends after [llength $flops] flops"
    }
    lassign [lindex $stops 0] kind object path flips
    incr inversions $flips
    if {$kind ne "flop"} {
      break
    }
    set inst [$object getInst]
    lappend flops $inst
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }
  if {$object ne [$block findBTerm "scan_out\[$index\]"] || $flops ne [dict get $chain order]} {
    utl::error FLW 988 "scan chain $index does not follow its new order to scan_out\[$index\]"
  }
  if {$inversions % 2 != [llength $flops] % 2} {
    utl::error FLW 989 "scan chain $index inverts $inversions times over [llength $flops] flops"
  }
  if {$inversions % 2 != [dict get $chain inversions] % 2} {
    utl::warn FLW 860 "scan chain $index now shifts [expr {$inversions % 2 ? "inverted" : "true"}], with [llength $flops] flops"
  }
  lappend traced {*}$flops
}
if {[llength $traced] != [llength [lsort -unique $traced]] || [lsort $traced] ne [lsort $all_flops]} {
  utl::error FLW 861 "[llength $traced] flops traced on the chains, [llength $all_flops] stitched"
}
