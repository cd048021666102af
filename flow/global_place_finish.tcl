# ============================================================================
# global_place_finish.tcl : scan stitch and spare cells after placement
# ============================================================================

# Spares go in after the stitch, so that no chain takes a spare flop
source $::env(SCAN_STITCH_TCL)
source $::env(SPARE_CELLS_TCL)
