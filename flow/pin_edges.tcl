# ============================================================================
# pin_edges.tcl : place port groups along one die edge
# ============================================================================

# Port bits that match any pattern, in bus order
proc pin_bits {patterns} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend bits $name
        break
      }
    }
  }
  return [lsort -command compare_bits $bits]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a -> index_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b -> index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$index_a eq ""} { set index_a -1 }
  if {$index_b eq ""} { set index_b -1 }
  return [expr {$index_a - $index_b}]
}

# Spread groups of ports over [from, to] um along an edge (north, south,
# east or west), with one pitch for all bits and a gap between groups. Each
# position is snapped to the layer's tracks.
proc place_pin_groups {edge layer_name from to groups {gap 2.0}} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set die   [$block getDieArea]
  set dbu   [$tech getDbUnitsPerMicron]

  set track_pitch  [expr {[$layer getPitch] / double($dbu)}]
  set track_offset [expr {[$layer getOffset] / double($dbu)}]
  set width        [expr {[$layer getWidth] / double($dbu)}]
  set depth        0.5

  set group_bits {}
  set bit_count 0
  foreach group $groups {
    set bits [pin_bits $group]
    if {[llength $bits] == 0} {
      utl::error FLW 910 "no port matches $group"
    }
    lappend group_bits $bits
    incr bit_count [llength $bits]
  }

  set free  [expr {$to - $from - $gap * ([llength $groups] - 1)}]
  set pitch [expr {floor($free / $bit_count / $track_pitch) * $track_pitch}]
  if {$pitch < $track_pitch} {
    utl::error FLW 911 "$bit_count pins do not fit on $edge between $from and $to um"
  }

  set used     [expr {$pitch * $bit_count + $gap * ([llength $groups] - 1)}]
  set position [expr {$from + ($to - $from - $used) / 2.0 + $pitch / 2.0}]
  foreach bits $group_bits {
    foreach name $bits {
      set along [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
      switch $edge {
        north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
        east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
        west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      }
      if {$edge in {north south}} {
        set size [list $width $depth]
      } else {
        set size [list $depth $width]
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
        -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
    set position [expr {$position - $pitch + $gap + $pitch}]
  }
}

# Core bounds in um
proc core_bounds {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
               [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}
