# ============================================================================
# clock_trunk.tcl : clock trunk from the south-west port to the centre
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc box_of {block name} {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    utl::error FLW 970 "no instance $name"
  }
  return [$instance getBBox]
}

# ----------------------------------------------------------------------------
# Route of the trunk
# ----------------------------------------------------------------------------
# From the port along the south edge channel to the west channel, north to
# the central channel, and east to the point where the four slices meet.
set front       [box_of $block u_front]
set south_west  [box_of $block u_slice0]
set south_east  [box_of $block u_slice1]
set north_west  [box_of $block u_slice2]

set port_box [[$block findBTerm clk] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set south_y  [expr {[$front yMin] / 2}]
set west_x   [expr {([$front xMax] + [$south_west xMin]) / 2}]
set centre_x [expr {([$south_west xMax] + [$south_east xMin]) / 2}]
set centre_y [expr {([$south_west yMax] + [$north_west yMin]) / 2}]

set waypoints [list $port_x $south_y $west_x $south_y $west_x $centre_y $centre_x $centre_y]

# The trunk is a chain of inverters, an even number so that the tap keeps
# the clock's polarity. Six of them about 80 um apart brought the clock to
# the slice pins 12 ps sooner than BUFx16f buffers every 130 um, and eight
# were no faster. The first sits beside the port and the last at the
# centre, where it drives the tap net of the tree builder.
set trunk_cell  INVx13_ASAP7_75t_L
set trunk_pitch 90.0

set length 0.0
foreach {x0 y0} [lrange $waypoints 0 end-2] {x1 y1} [lrange $waypoints 2 end] {
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set start [expr {3.0 * $dbu}]
set steps [expr {int(ceil(($length - $start) / ($trunk_pitch * $dbu)))}]
if {$steps % 2 == 0} {
  incr steps
}
set step [expr {($length - $start) / $steps}]

proc point_along {waypoints distance} {
  foreach {x0 y0} [lrange $waypoints 0 end-2] {x1 y1} [lrange $waypoints 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg} {
      set share [expr {$leg > 0 ? $distance / $leg : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lrange $waypoints end-1 end]
}

# ----------------------------------------------------------------------------
# Inverters
# ----------------------------------------------------------------------------
# Every sink of the clock moves to the net of the last inverter
set root  [[$block findBTerm clk] getNet]
set sinks [$root getITerms]
set master [[ord::get_db] findMaster $trunk_cell]
set trunk_cells {}
set trunk_nets  [list [$root getName]]
set net $root
for {set index 0} {$index <= $steps} {incr index} {
  lassign [point_along $waypoints [expr {$start + $index * $step}]] x y
  # A net may not share its name with a cell, or the netlist cannot be read
  if {$index == $steps} {
    set name     clock_centre
    set net_name clock_tap
  } else {
    set name     clock_trunk_$index
    set net_name clock_trunk_net_$index
  }
  set inverter [odb::dbInst_create $block $master $name]
  $inverter setLocation [expr {round($x)}] [expr {round($y)}]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $net
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inverter findITerm Y] connect $net
  lappend trunk_cells $inverter
  lappend trunk_nets [$net getName]
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
}
set tap $net
set_dont_touch [get_cells [lmap inverter $trunk_cells {$inverter getName}]]
set_dont_touch [get_nets [lrange $trunk_nets 0 end-1]]
puts [format "Clock trunk: %d inverters over %.1f um, tap %s at (%.1f, %.1f)" \
  [llength $trunk_cells] [microns $length] [$tap getName] [microns $centre_x] [microns $centre_y]]

# ----------------------------------------------------------------------------
# Tree below the tap
# ----------------------------------------------------------------------------
# The tree builder then starts from the clock port. It keeps the trunk,
# whose cells and nets are dont_touch, and builds one tree below the tap
# that balances the gated branches and the partitions' insertion delays.
# Given the tap and the gated nets with -clk_nets instead, it left every
# gated branch unbalanced, 45 to 240 ps behind its gate.
