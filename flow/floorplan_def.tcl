# ============================================================================
# floorplan_def.tcl : floorplan DEF for the spare plan check
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
write_def $::env(DEF_OUT)
