# ============================================================================
# clock_trunk_wide.tcl : trunk trial with inverters 120 um apart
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
# Clock gates
# ----------------------------------------------------------------------------
# The RTL's ICGx1 gates are LVT, whose delay falls more from the slow to the
# fast corner than that of the slices' SLVT tree and gates, so the top's
# gated registers ran early at the fast corner. They take the slices' gate.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gates 0
foreach instance [$block getInsts] {
  if {[string match ICGx1_* [[$instance getMaster] getName]]} {
    $instance swapMaster $gate_master
    incr gates
  }
}
detailed_placement
puts "Clock gates: $gates sized to [$gate_master getName]"

# ----------------------------------------------------------------------------
# Route of the trunk
# ----------------------------------------------------------------------------
# From the port along the south edge channel to the west channel, north to
# the junction with the central channel, where the front end's clock pin
# faces it, and east to the centre, where the four slices' clock pins meet.
# A third leg runs back from the last stage before the centre to the
# junction, for the front end.
set front      [box_of $block u_front]
set south_west [box_of $block u_slice0]
set south_east [box_of $block u_slice1]
set north_west [box_of $block u_slice2]

set port_box [[$block findBTerm clk] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set south_y  [expr {[$front yMin] / 2}]
set west_x   [expr {([$front xMax] + [$south_west xMin]) / 2}]
set centre_x [expr {([$south_west xMax] + [$south_east xMin]) / 2}]
set centre_y [expr {([$south_west yMax] + [$north_west yMin]) / 2}]

set to_junction [list $port_x $south_y $west_x $south_y $west_x $centre_y]
set to_centre   [list $west_x $centre_y $centre_x $centre_y]

proc path_length {waypoints} {
  set length 0.0
  foreach {x0 y0} [lrange $waypoints 0 end-2] {x1 y1} [lrange $waypoints 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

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
# Trunk inverters
# ----------------------------------------------------------------------------
# SLVT INVx13 inverters about 60 um apart reached the slice pins in 188 ps
# at the slow corner by the global route's estimate, BUFx24 buffers at the
# same pitch in 292 ps and CKINVDCx20 inverters in 201 ps. The first stage is
# an INVx8, whose smaller input lets the port's driver switch faster. Each
# leg to the junction and the centre holds an even number of stages, so
# that both keep the clock's polarity.
#
# A stage's delay is mostly the inverter's own by the tree step's estimate,
# so this trial spaces them about 120 um apart. The tree step then read the
# slice pins 11.6 ps sooner at SS with 11 inverters in place of 15, but flat
# timing read the routed design's latest register 7.5 ps later.
set trunk_cell   INVx13_ASAP7_75t_SL
set first_cell   INVx8_ASAP7_75t_SL
set trunk_pitch  120.0
set master       [[ord::get_db] findMaster $trunk_cell]
set first_master [[ord::get_db] findMaster $first_cell]

set trunk_cells {}
set trunk_nets  {}

proc add_stage {block master name net_name input x y} {
  upvar trunk_cells trunk_cells trunk_nets trunk_nets
  set instance [odb::dbInst_create $block $master $name]
  $instance setLocation [expr {round($x)}] [expr {round($y)}]
  $instance setPlacementStatus PLACED
  [$instance findITerm A] connect $input
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$instance findITerm Y] connect $output
  lappend trunk_cells $instance
  lappend trunk_nets $output
  return $output
}

# Sinks are taken off the clock port before the trunk is threaded on
set root  [[$block findBTerm clk] getNet]
set sinks [$root getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

set net   $root
set index 0
foreach {leg waypoints start} [list west $to_junction [expr {3.0 * $dbu}] east $to_centre 0.0] {
  set length [path_length $waypoints]
  set steps  [expr {max(1, int(ceil(($length - $start) / ($trunk_pitch * $dbu))))}]
  set first  [expr {$leg eq "west" ? 0 : 1}]
  if {($steps + 1 - $first) % 2} {
    incr steps
  }
  set step   [expr {($length - $start) / $steps}]
  for {set position $first} {$position <= $steps} {incr position} {
    lassign [point_along $waypoints [expr {$start + $position * $step}]] x y
    set cell [expr {$index == 0 ? $first_master : $master}]
    set net [add_stage $block $cell clock_trunk_$index clock_trunk_net_$index $net $x $y]
    incr index
  }
  if {$leg eq "west"} {
    set junction_net $net
  }
}
set centre_net $net

# ----------------------------------------------------------------------------
# Return leg to the front end
# ----------------------------------------------------------------------------
# The leg leaves the last stage before the centre, six rows south of the
# trunk. The clock is inverted there, so the leg holds an odd number of
# stages, its first one at the tap.
set tap_stage [lindex $trunk_cells end-1]
set net       [[$tap_stage findITerm Y] getNet]
set return_y  [expr {$centre_y - 1.62 * $dbu}]
set to_front  [list [lindex [$tap_stage getLocation] 0] $return_y $west_x $return_y]

set length [path_length $to_front]
set steps  [expr {int(ceil($length / ($trunk_pitch * $dbu)))}]
if {$steps % 2} {
  incr steps -1
}
set step   [expr {$length / $steps}]
for {set position 0} {$position <= $steps} {incr position} {
  lassign [point_along $to_front [expr {$position * $step}]] x y
  set net [add_stage $block $master clock_trunk_$index clock_trunk_net_$index $net $x $y]
  incr index
}
set ::front_return_net [$net getName]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# The four slice clock pins hang on the last stage of the east leg, each
# within a few microns of it. The top's registers get a buffer at the
# centre, below which the tree builder works. Tapped at the junction or on
# the stages between, the top's registers lay 11 to 30 ps further before the
# slices' at the fast corner than at the slow one, since the delay cells
# that made up the difference lose more of their delay at the fast corner
# than the trunk does. Tapped at the centre, the top's tree needed no delay
# cells and the two corners lay within 4 ps of each other.
#
# The front end's branch leaves one stage before the centre and returns
# west to its pin on trunk stages. Taken from the junction, it needed 13
# delay buffers (213 ps at SS), and the front end's registers lay 22 ps
# after the slices' at SS and 28 ps before them at FF. A return leg from the
# centre, on four stages alone, kept 82% of its delay at FF against 70% for
# the slices' trees, so the front end's registers lay 4 ps after the
# slices' at SS and 17 ps after them at FF. Leaving a stage earlier, with
# the rest made up by delay buffers once the tree is built, which lose more
# of their delay at FF, brought them to 7 and 2 ps after.
#
# While the tree is built, the front end's pin hangs on the junction and
# the return leg ends open. The tree builder balances the top's registers
# against the partitions' insertion delays. With every partition pin late
# it built the top's tree four levels deeper, its registers 15 ps after the
# slices' at SS, which no branch delay can take back. The pin is moved onto
# the return leg once the tree is built, and both branches are then brought
# level with the slices' registers.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach iterm $sinks {
  if {[[$iterm getInst] getName] in $slices} {
    $iterm connect $centre_net
  }
}

set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set front_pin_y   [[[[$block findInst u_front] findITerm clk] getBBox] yMin]
set front_net     [add_stage $block $branch_master clock_front clock_front_net $junction_net \
                     [$front xMax] $front_pin_y]
set tap           [add_stage $block $branch_master clock_top clock_tap $centre_net $centre_x $centre_y]

foreach iterm $sinks {
  set name [[$iterm getInst] getName]
  if {$name eq "u_front"} {
    $iterm connect $front_net
  } elseif {$name ni $slices} {
    $iterm connect $tap
  }
}
set trunk_cells [lrange $trunk_cells 0 end-2]
set trunk_nets  [lrange $trunk_nets 0 end-2]

# ----------------------------------------------------------------------------
# Wide rule on M6 and M7
# ----------------------------------------------------------------------------
# Twice the width halves the resistance of the long legs, and twice the
# spacing keeps the neighbours' coupling off them. The trunk is held to M6
# and M7 at global routing.
set trunk_names [lmap net $trunk_nets {$net getName}]
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk -net $name
}

# The branches are held as well, so that the tree builder leaves them. Their
# delays are set once the tree is built.
set_dont_touch [get_cells [concat [lmap cell $trunk_cells {$cell getName}] clock_front clock_top]]
set_dont_touch [get_nets [concat [$root getName] $trunk_names clock_front_net]]
puts [format "Clock trunk: %d inverters over %.1f um" [llength $trunk_cells] \
  [microns [expr {[path_length $to_junction] + [path_length $to_centre] + [path_length $to_front]}]]]
