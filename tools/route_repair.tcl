# ============================================================================
# route_repair.tcl : timing repair on extracted parasitics
# ============================================================================

# Hold that met on global-route estimates missed by a few ps once the wires
# were extracted, so the routed design is repaired again on extraction.
# -all_gains also lets the last rounds of a narrow setup miss move the
# clocks of late registers, which the slice's clock-gate enables need.
repair_routed_timing -hold_margin 4 -all_gains -more_rounds \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
