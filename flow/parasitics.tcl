# ============================================================================
# parasitics.tcl : wire RC for estimates, clock on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is far above the M5 the tree
# is routed on (19 ohm/um), and would lengthen every clock path.
set_wire_rc -clock -layer M5
