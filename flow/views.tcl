# ============================================================================
# views.tcl : LEF, SPEF and one corner's Liberty of a level
# ============================================================================

# Run once a corner. With several corners loaded, every view would take
# the slow clock-to-output, which hides hold misses at the top.
set level  $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag     [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Routed database and its parasitics
# ----------------------------------------------------------------------------
read_db $::env(LEVEL_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${level}_${corner}.spef
read_spef $out/${level}_${corner}.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${level}_${corner} $out/${level}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/${level}.lef
  write_verilog $out/${level}.v
}
