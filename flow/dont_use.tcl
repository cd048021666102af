# ============================================================================
# dont_use.tcl : barred cells before the floorplan's repair
# ============================================================================

# The floorplan step repairs timing before it applies the list, and would
# swap registers to other Vts.
set_dont_use $::env(DONT_USE_CELLS)
