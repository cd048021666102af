# ============================================================================
# force_rows_limit.tcl : density limit over the force SRAMs' rows
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Wires between the west banks and the rest of the slice cross the force
# SRAMs only in the rows above them, and the force SRAMs' pins come up their
# east edge to the same rows. Placed as densely as the open rows, these rows
# overflowed on M2 and M4 above bank 1 and at bank 2's top corner. The limit
# holds during global placement alone, since the legalizer would clear a
# partial blockage entirely, and force_rows_release.tcl removes it.
set reach [expr {round($::env(FORCE_ROWS_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set limits 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMax] \
                  [expr {[$box xMax] + $reach}] [$core yMax]]
  $blockage setMaxDensity $::env(FORCE_ROWS_DENSITY)
  incr limits
}
if {$limits == 0} {
  utl::error FLW 960 "no force SRAM to limit the rows above"
}
utl::info FLW 961 "rows above $limits force SRAMs held to $::env(FORCE_ROWS_DENSITY)% in global placement"
