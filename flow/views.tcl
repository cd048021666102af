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

# ----------------------------------------------------------------------------
# Mean clock arrival at the registers
# ----------------------------------------------------------------------------
# Liberty holds only the earliest and latest clock tree paths, while port
# budgets count from the mean arrival at the registers. The top needs that
# mean to put its own registers level with this block's, so it is written
# beside the view, at a clock slew of 40 ps at the pin, near the 25 to 45 ps
# that the top delivers.
set clock_slew 40
set_input_transition $clock_slew [get_ports clk]
set clock_file [open $out/${level}_${corner}_clock.txt w]
puts $clock_file [format "clock_mean_ps  %.2f" [mean_clock_arrival clk]]
puts $clock_file [format "clock_sinks    %d" [llength [all_registers -edge_triggered -clock_pins]]]
puts $clock_file [format "clock_slew_ps  %d" $clock_slew]
close $clock_file
