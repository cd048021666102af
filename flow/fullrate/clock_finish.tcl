# ============================================================================
# clock_finish.tcl : derivative partition post-tree step, clock slews last
# ============================================================================

source $::env(FULLRATE_CLOCK_FINISH)

# ----------------------------------------------------------------------------
# Clock network slews
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source $::env(FULLRATE_CLOCK_SLEW)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
