# ============================================================================
# partitions.tcl : front end and slices placed in their slots
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# place_macro moves a partition onto the routing tracks, by up to one track
# either way, and that could widen the channel to its west or south past
# 12 um. A partition that lands further east or north of its slot than its
# neighbour in that direction is pulled back by whole tracks.
set track [expr {round(0.048 * $dbu)}]

proc settle {block name x y orientation west_shift south_shift track} {
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation
  set instance [$block findInst $name]
  set box [$instance getBBox]
  set shift_x [expr {[$box xMin] - $x}]
  set shift_y [expr {[$box yMin] - $y}]
  set steps_x [expr {max(0, int(ceil(double($shift_x - $west_shift) / $track)))}]
  set steps_y [expr {max(0, int(ceil(double($shift_y - $south_shift) / $track)))}]
  if {$steps_x > 0 || $steps_y > 0} {
    set shift_x [expr {$shift_x - $steps_x * $track}]
    set shift_y [expr {$shift_y - $steps_y * $track}]
    $instance setPlacementStatus PLACED
    place_macro -macro_name $name -orientation $orientation -exact \
      -location [list [microns [expr {$x + $shift_x}]] [microns [expr {$y + $shift_y}]]]
  }
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  puts [format "%-9s %-4s at %9s %9s to %9s %9s" $name [$instance getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  return [list $shift_x $shift_y]
}

# ----------------------------------------------------------------------------
# Front end, then the slices column by column
# ----------------------------------------------------------------------------
# The front end's own shift bounds the west column, whose shift bounds the
# east column. The south row's shift bounds the north row.
set limit 1000000
lassign [settle $block {*}$front_slot $limit $limit $track] front_shift_x
array set shift {}
foreach {name x y orientation} $slice_slots {
  set column [expr {$x == $west_column ? "west" : "east"}]
  set row    [expr {$y == $south_row ? "south" : "north"}]
  set west_shift  [expr {$column eq "west" ? $front_shift_x : $shift(west,x)}]
  set south_shift [expr {$row eq "south" ? $limit : $shift(south,y)}]
  lassign [settle $block $name $x $y $orientation $west_shift $south_shift $track] shift_x shift_y
  set shift($column,x) [expr {[info exists shift($column,x)] ? min($shift($column,x), $shift_x) : $shift_x}]
  set shift($row,y)    [expr {[info exists shift($row,y)] ? min($shift($row,y), $shift_y) : $shift_y}]
}
