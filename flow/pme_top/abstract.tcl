# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a partition
# ============================================================================

# Run once a corner. With several corners loaded the fast view takes the
# slow clock-to-output, which hides hold misses at the top.
set level  $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag     [dict get {slow SS fast FF} $corner]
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
# Partition database
# ----------------------------------------------------------------------------
read_db $::env(LEVEL_DB)
read_sdc $::env(LEVEL_SDC)
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

# A database with its clock tree gives the view the tree's latency
set tree_cells 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$instance getName]]} {
    incr tree_cells
  }
}
if {$tree_cells > 0} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

# A floorplan has no wires to estimate yet, only pin loads
set placed_cells 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[$instance isPlaced] && ![[$instance getMaster] isBlock]} {
    incr placed_cells
  }
}
if {$placed_cells > 0} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_${corner} $out/${level}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/${level}.lef
}

# ----------------------------------------------------------------------------
# Mean clock arrival at the registers
# ----------------------------------------------------------------------------
# Written beside the view, as for the routed levels, so that the top's tree
# can be brought level with this level's registers. Before the level's own
# tree is built the clock is ideal and the mean is 0.
set clock_slew 40
set_input_transition $clock_slew [get_ports clk]
set clock_file [open $out/${level}_${corner}_clock.txt w]
puts $clock_file [format "clock_mean_ps  %.2f" [mean_clock_arrival clk]]
puts $clock_file [format "clock_sinks    %d" [llength [all_registers -edge_triggered -clock_pins]]]
puts $clock_file [format "clock_slew_ps  %d" $clock_slew]
close $clock_file
