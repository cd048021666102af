# ============================================================================
# flat_extract.tcl : netlist and parasitics of one routed level
# ============================================================================

# ASAP7 has one set of extraction rules, so the corners differ only in the
# libraries read here. Each corner still gets its own file, as flat timing
# reads one SPEF a level and corner.
set level $::env(LEVEL)
set out   $::env(FLAT_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

if {![file exists $::env(LEVEL_DB)]} {
  puts "FAIL $level: no routed database $::env(LEVEL_DB)"
  exit 1
}
read_db $::env(LEVEL_DB)

write_verilog $out/$level.v
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $rules
  write_spef $out/${level}_$corner.spef
}
puts "extracted $level from $::env(LEVEL_DB)"
