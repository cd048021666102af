# ============================================================================
# pins.tcl : top ports by interface and die edge
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set die [$block getDieArea]

proc box_of {block name} {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    error "pins.tcl: no instance $name"
  }
  return [$instance getBBox]
}

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set front       [box_of $block u_front]
set south_slice [box_of $block u_slice0]
set north_slice [box_of $block u_slice2]

# ----------------------------------------------------------------------------
# Clock and reset
# ----------------------------------------------------------------------------
# Both sit in the south-west corner, below the west edge channel.
set corner_end [$front xMin]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:0-[microns $corner_end]

# ----------------------------------------------------------------------------
# South, register port and scan
# ----------------------------------------------------------------------------
# The register port lies under the front end and the west channel, where its
# logic is, and the scan ports follow along the south edge.
set register_end [$south_slice xMin]
set_io_pin_constraint -pin_names [ports_matching $block {reg_*}] \
  -region bottom:[microns $corner_end]-[microns $register_end]
set_io_pin_constraint -pin_names [ports_matching $block {scan_*}] \
  -region bottom:[microns $register_end]-[microns [$die xMax]]

# ----------------------------------------------------------------------------
# West, particles and forces
# ----------------------------------------------------------------------------
# Forces leave from the output FIFO beside the central channel, so their pins
# take the middle of the west edge. Particles go straight into the front end
# and take the side of the edge where its particle pins are.
set center_y     [expr {([$south_slice yMax] + [$north_slice yMin]) / 2}]
set force_span   [expr {round(30.0 * $dbu)}]
set force_bottom [expr {$center_y - $force_span}]
set force_top    [expr {$center_y + $force_span}]
set_io_pin_constraint -pin_names [ports_matching $block {force_*}] \
  -region left:[microns $force_bottom]-[microns $force_top]

set particle_y {}
foreach iterm [[$block findInst u_front] getITerms] {
  if {[string match particle_* [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    lappend particle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set particle_mean [expr {[tcl::mathop::+ {*}$particle_y] / [llength $particle_y]}]
if {$particle_mean >= $center_y} {
  set particle_region left:[microns $force_top]-[microns [$die yMax]]
} else {
  set particle_region left:0-[microns $force_bottom]
}
set_io_pin_constraint -pin_names [ports_matching $block {particle_*}] -region $particle_region

# ----------------------------------------------------------------------------
# North, solver link
# ----------------------------------------------------------------------------
# The link stays over the front end and the west channel, where the density
# mux and the front end's potential input lie.
set solver_end [expr {[$north_slice xMin] + ([$north_slice xMin] - [$front xMax])}]
set_io_pin_constraint -pin_names [ports_matching $block {density_* potential_*}] \
  -region top:0-[microns $solver_end]
