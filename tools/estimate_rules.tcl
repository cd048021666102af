# ============================================================================
# estimate_rules.tcl : estimates priced by the extraction rules
# ============================================================================

# laypnr prices estimates by set_wire_rc and set_layer_rc unless a rules
# file is named. With the platform's layer values, the 1.3 top's clock nets
# carried 22% more wire capacitance at global route than extracted.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
