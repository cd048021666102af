# ============================================================================
# regions.tcl : grade top regions, the force FIFO at its pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/pme_top/regions.tcl

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc area_of {instances} {
  set total 0.0
  foreach instance $instances {
    set master [$instance getMaster]
    set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
  }
  return $total
}

# ----------------------------------------------------------------------------
# Force FIFO
# ----------------------------------------------------------------------------
# The FIFO's entries spread along the central channel with the adder tree,
# over 84 clock leaves, and their scan links and the head's ready paths
# crossed that spread. The whole FIFO, entries, head, clock gates and the
# logic of their next states, joins the head's region in the west channel,
# centred on the force pins and made tall enough for its cells at
# fifo_density of the rows between the macro halos.
set fifo_density 0.65
set fifo_cells [cells_under $block {u_force_fifo}]
set fifo_cells [lsort -unique [concat $fifo_cells [unit_logic $block {u_force_fifo}]]]

set pin_rows {}
set pin_file [open $::env(TOP_PIN_MAP)]
while {[gets $pin_file line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields 0] eq "pin" && [regexp {^force_} [lindex $fields 1]]} {
    lappend pin_rows [lindex $fields 6]
  }
}
close $pin_file
if {![llength $pin_rows]} {
  error "regions.tcl: no force pin in $::env(TOP_PIN_MAP)"
}
set force_middle [expr {round([tcl::mathop::+ {*}$pin_rows] / [llength $pin_rows] * $dbu)}]

set head_group  [$block findGroup force_head_region]
set fifo_left   [$front xMax]
set fifo_right  [$south xMin]
set row_width   0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $force_middle && [$box yMax] > $force_middle} {
    set overlap [expr {min([$box xMax], $fifo_right) - max([$box xMin], $fifo_left)}]
    set row_width [expr {max($row_width, $overlap)}]
  }
}
if {$row_width <= 0} {
  error "regions.tcl: no row in the west channel at the force pins"
}
set fifo_height [expr {round([area_of $fifo_cells] / $fifo_density / $row_width)}]

# The region leaves out the mouth of the central channel, whose wires into
# the west channel crossed the FIFO's pins there and left M2 one track over
# at its corner, and grows by as much above and below
set mouth_bottom [$south yMax]
set mouth_top    [$north yMin]
set fifo_bottom  [expr {$force_middle - ($fifo_height + $mouth_top - $mouth_bottom) / 2}]
set fifo_top     [expr {$fifo_bottom + $fifo_height + $mouth_top - $mouth_bottom}]
set fifo_boxes   {}
if {$fifo_bottom < $mouth_bottom} {
  lappend fifo_boxes [list $fifo_left $fifo_bottom $fifo_right [expr {min($fifo_top, $mouth_bottom)}]]
}
if {$fifo_top > $mouth_top} {
  lappend fifo_boxes [list $fifo_left [expr {max($fifo_bottom, $mouth_top)}] $fifo_right $fifo_top]
}

# The head's cells move to the FIFO's region, which replaces the head's,
# since a region's box cannot be changed once made
set head_cells [$head_group getInsts]
foreach instance $head_cells {
  $head_group removeInst $instance
}
odb::dbGroup_destroy $head_group
odb::dbRegion_destroy [$block findRegion force_head_region]
guide $block force_fifo_region $fifo_boxes \
  [lsort -unique [concat $head_cells $fifo_cells]]
puts [format "FIFO region %.1f x %.1f um for %.1f um2 of cells" \
  [expr {double($fifo_right - $fifo_left) / $dbu}] [expr {double($fifo_height) / $dbu}] \
  [expr {[area_of [lsort -unique [concat $head_cells $fifo_cells]]] / double($dbu * $dbu)}]]
