# ============================================================================
# report_placed.tcl : placed top at the slow corner, and its DEF
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach level {pme_slice pme_front} {
  read_liberty $::env(PARTITION_VIEWS)/$level/${level}_slow.lib
}

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
estimate_parasitics -placement

write_def $::env(PLACED_DEF)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
puts [format "wns_ps %.1f" [worst_slack -max]]
puts [format "tns_ps %.1f" [total_negative_slack -max]]
puts [format "hold_wns_ps %.1f" [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 30 -format end -digits 1

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.1f" $cell_area]
