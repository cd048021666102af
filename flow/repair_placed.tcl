# ============================================================================
# repair_placed.tcl : setup repair on the legal placement
# ============================================================================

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
