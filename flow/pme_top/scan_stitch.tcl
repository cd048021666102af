# ============================================================================
# scan_stitch.tcl : the top's two chains stitched by location
# ============================================================================

set block [ord::get_db_block]

# The top's own chains use the last two scan ports, after the partitions'
set chain_ports {20 21}

# ----------------------------------------------------------------------------
# Scan flops and their places
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < [llength $chain_ports]} {
  utl::error FLW 960 "only [llength $flops] scan flops for [llength $chain_ports] chains"
}

proc port_of {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 961 "no port $name"
  }
  return $bterm
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Order by nearest neighbour
# ----------------------------------------------------------------------------
# The top's flops lie in narrow channels, where strips across the die would
# cut a channel into many short runs. Each chain instead takes the nearest
# free flop at each step, from its scan_in pin, until it has its share. Flops
# are kept in bins of 20 um so that a step searches only nearby bins.
set bin_size [expr {20 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
array set bins {}
foreach entry $flops {
  lassign $entry inst x y
  lappend bins([expr {$x / $bin_size}],[expr {$y / $bin_size}]) $entry
}
set die [$block getDieArea]
set max_reach [expr {max([$die dx], [$die dy]) / $bin_size + 1}]

proc take_nearest {x y bin_size max_reach} {
  upvar bins bins
  set column [expr {$x / $bin_size}]
  set row    [expr {$y / $bin_size}]
  set best {}
  set best_distance {}
  for {set reach 0} {$reach <= $max_reach} {incr reach} {
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $reach || ![info exists bins($i,$j)]} {
          continue
        }
        set index 0
        foreach entry $bins($i,$j) {
          set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best [list $i $j $index $entry]
          }
          incr index
        }
      }
    }
    # Every flop beyond this ring of bins is at least this far away
    if {$best ne "" && $best_distance <= $reach * $bin_size} {
      break
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best i j index entry
  set bins($i,$j) [lreplace $bins($i,$j) $index $index]
  if {[llength $bins($i,$j)] == 0} {
    unset bins($i,$j)
  }
  return $entry
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
proc net_of_output {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc net_of_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$bterm getBlock] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Tie cells left without loads once a scan output is taken off them
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so every link inverts, and the shift pattern of a chain
# alternates with the parity of its length.
set total     [llength $flops]
set remaining $total
set chains_left [llength $chain_ports]
foreach port $chain_ports {
  set share [expr {int(ceil($remaining / double($chains_left)))}]
  set scan_in [port_of $block "scan_in\[$port\]"]
  lassign [port_location $scan_in] x y

  set previous [net_of_port $scan_in]
  set length 0
  set last {}
  while {$length < $share} {
    set entry [take_nearest $x $y $bin_size $max_reach]
    if {$entry eq ""} {
      break
    }
    lassign $entry inst x y
    [$inst findITerm SI] connect $previous
    set previous [net_of_output $block [$inst findITerm QN] "scan_link_[$inst getId]"]
    set last $inst
    incr length
  }

  set scan_out [port_of $block "scan_out\[$port\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    remove_dead_driver $tie_net
  }
  $scan_out connect $previous

  incr remaining -$length
  incr chains_left -1
  utl::info FLW 962 "scan chain $port: $length flops, last [$last getName]"
}

if {$remaining != 0} {
  utl::error FLW 963 "$remaining scan flops left off the chains"
}
