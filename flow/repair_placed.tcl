# ============================================================================
# repair_placed.tcl : setup repair on the legal placement
# ============================================================================

# Spares are held where legalization put them, so that no later
# legalization, repair, tree or fill moves them
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
utl::info FLW 994 "$spares spare cells held in place"

# The detailed placement step reloads the platform's wire values and leaves
# the list of barred cells unset, which would let repair move registers to
# other Vts.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
