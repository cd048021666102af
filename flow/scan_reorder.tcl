# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf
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
#
# Scan wire is counted from the scan_in port to the first flop and from the
# last flop to the scan_out port. Repair buffers left along those links by
# an earlier order tie the new order's ends to the old first and last flops,
# hundreds of microns from the ports. A level with SCAN_PORT_ENDS = 1 starts
# and ends each chain at its ports where the repeaters at either end do not
# invert, and drops those repeaters; the slew repair that follows the
# reorder buffers the new end links as they need.
set port_ends [expr {[info exists ::env(SCAN_PORT_ENDS)] && $::env(SCAN_PORT_ENDS)}]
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
  if {$port_ends && $flips == 0} {
    set head [$bterm getNet]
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
  if {$port_ends && $flips == 0} {
    set kept       {}
    set tail       $port
    set tail_point [scan_port_center $port]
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
# A level with SCAN_BRANCH_LEVELS = 1 counts only the nets that branch: a
# repeater or delay buffer that drives nothing else adds no level.
set ::scan_branch_levels [expr {[info exists ::env(SCAN_BRANCH_LEVELS)] && $::env(SCAN_BRANCH_LEVELS)}]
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
    set depth 0
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
      dict set above $net $depth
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
      if {!$::scan_branch_levels || ($net ne "NULL" && [llength [scan_loads $net]] > 1)} {
        incr depth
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

# Moves of stretches of flops, either way round, to the place within 250
# positions, the reach of the reversals, where the chain's cost falls most.
# Reversals alone leave a flop that the greedy order passed by where it was
# picked up late. A level turns them on with SCAN_SEGMENT_MOVES, the longest
# stretch moved; 0 leaves them out.
proc move_segments {leaves points head tail longest} {
  set window 250
  for {set round 0} {$round < 8} {incr round} {
    set improved 0
    for {set length 1} {$length <= $longest} {incr length} {
      for {set i 0} {$i + $length <= [llength $points]} {incr i} {
        set count [llength $points]
        set j [expr {$i + $length - 1}]
        set previous [expr {$i == 0 ? $head : [lrange [lindex $points [expr {$i - 1}]] 1 3]}]
        set next     [expr {$j + 1 == $count ? $tail : [lrange [lindex $points [expr {$j + 1}]] 1 3]}]
        set first [lrange [lindex $points $i] 1 3]
        set last  [lrange [lindex $points $j] 1 3]
        set saving [expr {[link_cost $leaves $previous $first] + [link_cost $leaves $last $next]
                          - [link_cost $leaves $previous $next]}]
        set rest [lreplace $points $i $j]
        set best_gain 0
        set best {}
        set low  [expr {max(-1, $i - 1 - $window)}]
        set high [expr {min([llength $rest] - 1, $i - 1 + $window)}]
        for {set k $low} {$k <= $high} {incr k} {
          if {$k == $i - 1} {
            continue
          }
          set before [expr {$k < 0 ? $head : [lrange [lindex $rest $k] 1 3]}]
          set after  [expr {$k + 1 == [llength $rest] ? $tail : [lrange [lindex $rest [expr {$k + 1}]] 1 3]}]
          set joined [link_cost $leaves $before $after]
          set ahead    [expr {[link_cost $leaves $before $first] + [link_cost $leaves $last $after] - $joined}]
          set reversed [expr {[link_cost $leaves $before $last] + [link_cost $leaves $first $after] - $joined}]
          if {$saving - $ahead > $best_gain} {
            set best_gain [expr {$saving - $ahead}]
            set best [list $k 0]
          }
          if {$saving - $reversed > $best_gain} {
            set best_gain [expr {$saving - $reversed}]
            set best [list $k 1]
          }
        }
        if {$best ne {}} {
          lassign $best k flip
          set segment [lrange $points $i $j]
          if {$flip} {
            set segment [lreverse $segment]
          }
          set points [linsert $rest [expr {$k + 1}] {*}$segment]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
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
  set longest [expr {[info exists ::env(SCAN_SEGMENT_MOVES)] ? $::env(SCAN_SEGMENT_MOVES) : 0}]
  if {$longest > 0} {
    for {set pass 0} {$pass < 4} {incr pass} {
      set moved [move_segments $leaves $points [concat $head {""}] [concat $tail {""}] $longest]
      if {$moved eq $points} {
        break
      }
      set points [shorten_path $leaves $moved [concat $head {""}] [concat $tail {""}]]
    }
  }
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
# Rewire
# ----------------------------------------------------------------------------
# Every scan input is taken off its old link, then joined straight to the
# QN net of its new predecessor. Repeaters that fed only old links are
# removed after all chains are done.
set old_repeaters {}
set totals {0 0 0 0}
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set order [path_order $flops $leaves [dict get $chain head_point] [dict get $chain tail_point] $dbu]
  if {[lsort $order] ne [lsort $flops]} {
    utl::error FLW 984 "scan chain $index lost flops in the new order"
  }

  set wire_before 0
  foreach link [dict get $chain links] {
    lassign $link from path to
    set wire_before [expr {$wire_before + [scan_wire $from $path $to]}]
    lappend old_repeaters {*}[lmap inst $path {$inst getName}]
  }

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set tail [dict get $chain tail]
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

  lassign [leaf_changes $flops $leaves] leaf_before gate_before
  lassign [leaf_changes $order $leaves] leaf_after gate_after
  set leaf_count [llength [lsort -unique [lmap inst $flops {[$inst findITerm CLK] getNet}]]]
  utl::info FLW 985 [format "scan chain %s: %d flops on %d leaves, leaf changes %d to %d, gate changes %d to %d, scan input wire %.0f to %.0f um" \
    $index [llength $order] $leaf_count $leaf_before $leaf_after $gate_before $gate_after \
    [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]
  set totals [lmap sum $totals value [list $leaf_before $leaf_after $wire_before $wire_after] {
    expr {$sum + $value}
  }]
  dict set chains $index order $order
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
lassign $totals leaf_before leaf_after wire_before wire_after
utl::info FLW 986 [format "scan reorder: %d chains, leaf changes %d to %d, scan input wire %.0f to %.0f um, %d old link repeaters removed, %d chains left to the partitions" \
  [dict size $chains] $leaf_before $leaf_after [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}] \
  $removed $partition_chains]

# ----------------------------------------------------------------------------
# Chains traced again
# ----------------------------------------------------------------------------
# Each chain must shift the same flops, in the new order, to its own
# scan_out with the same inversion.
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
  if {$inversions % 2 != [dict get $chain inversions] % 2} {
    utl::error FLW 989 "scan chain $index would change its inversion"
  }
}
