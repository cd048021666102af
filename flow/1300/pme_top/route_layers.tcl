# ============================================================================
# route_layers.tcl : global-route layer reserve of the grade's top
# ============================================================================

source $::env(PROJECT_ROOT)/flow/pme_top/route_layers.tcl

# M4 keeps 5% in place of the release's 15%. The grade's top left one track
# over on M4 at the M5 strap column at x = 140.7 um in the central channel,
# where the grid's stacks take M4 tracks. With 10% two tracks stayed over at
# the strap column at x = 243.3 um, and with 5% none.
set_global_routing_layer_adjustment M4 0.05

# Signal nets that run from one column of slices to the other cross the
# central channel's junction with the channel between the columns, where
# the fields of the east slices' banks, their density reads and the return
# all pass. They are routed on M6 and M7, above the slices, which the
# partitions leave free, so the channel keeps M2 to M5 for its own wires.
# Without this the channel ended global routing one or two tracks over at
# an M5 strap column beside the banks of slices 0 and 2.
set block      [ord::get_db_block]
set west_right [[[$block findInst u_slice0] getBBox] xMax]
set east_left  [[[$block findInst u_slice1] getBBox] xMin]
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set left  [[$block getDieArea] xMax]
  set right [[$block getDieArea] xMin]
  foreach iterm [$net getITerms] {
    set box   [$iterm getBBox]
    set left  [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  if {$left < $west_right && $right > $east_left} {
    lappend crossing [$net getName]
  }
}
puts "[llength $crossing] nets cross between the slice columns on M6 and M7"
if {[llength $crossing]} {
  set_net_routing -layers M6-M7 [get_nets $crossing]
}

# The central channel keeps no reserve on M2 and M4, where the via stacks
# of the M5 straps every 5.4 um already take tracks at each strap column.
# Elsewhere the layers keep their 5%.
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set south [[$block findInst u_slice0] getBBox]
set north [[$block findInst u_slice2] getBBox]
foreach layer {M2 M4} {
  set_global_routing_layer_adjustment $layer 0.0
  foreach {bottom top} [list [$die yMin] [$south yMax] [$north yMin] [$die yMax]] {
    set_global_routing_region_adjustment \
      [list [expr {double([$die xMin]) / $dbu}] [expr {double($bottom) / $dbu}] \
            [expr {double([$die xMax]) / $dbu}] [expr {double($top) / $dbu}]] \
      -layer $layer -adjustment 0.05
  }
}
