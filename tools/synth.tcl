# ============================================================================
# synth.tcl : gatesyn synthesis of one hardened level
# ============================================================================

# Arguments from tools/flow.mk
lassign $argv top sdc out_dir threads
set sources [lrange $argv 4 end]

set blackbox_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackbox_options -blackbox $module
  }
}

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
# LVT is read first, so it gives the units and is the first choice of each
# function. The fakeram views are in ns and pF, so they come last.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------------
# The x4 flops have Q and no scan twin, and scan cells are swapped in after
# the floorplan. Registers stay LVT, so the swap and the clock tree see one Vt.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  SDF*
  DFF*_ASAP7_75t_R
  DFF*_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and are neither joined nor dropped, so that a
# check against the RTL can pair them. Every stored value has its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# OpenROAD builds longer wires and deeper clock trees than the default
# estimate. SLVT is priced up (leak_price 0.5 against 0.04), which kept it
# under 4% of the cells where the default gave 62%.
set_layout_estimate -figures {
  wires           1.5
  wire_lag        0.7
  latency_buffers 2.6
  latency_growth  0.3
  leak_price      0.5
}

# ----------------------------------------------------------------------------
# Read and build
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$blackbox_options {*}$sources

# The constraints source the sign-off SDC procedures for port budgets
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# Instantiated clock gates are kept as written
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results
report_results                  > $out_dir/synth_results.txt
report_cell_usage -flat         > $out_dir/synth_cells.txt
report_estimate -path_count 4   > $out_dir/synth_estimate.txt
report_checks -path_count 10    > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v
