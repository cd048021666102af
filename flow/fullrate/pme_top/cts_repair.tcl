# ============================================================================
# cts_repair.tcl : derivative top's post-tree step, slews mended last
# ============================================================================

source $::env(FULLRATE_CTS_REPAIR)

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The grade's second round of repair, after its port registers move, leaves
# the slews as they fall. On the derivative's wider die a BUFx3 of that
# round drove scan_en across the broadcast banks of slice 0, and sign-off
# read 338 ps at SS against 320 ps on 52 pins once routed. The slews are
# repaired again with scan_en free and half of the limit in hand, as in the
# release's step.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 50
read_sdc $::env(TOP_SDC)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
