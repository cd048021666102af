# ============================================================================
# force_rows_release.tcl : density limits taken off after global placement
# ============================================================================

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == $::env(FORCE_ROWS_DENSITY)} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 962 "no density limit over the force SRAMs' rows to remove"
}
utl::info FLW 963 "$removed density limits removed before legalization"
