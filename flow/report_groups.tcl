# ============================================================================
# report_groups.tcl : worst placed paths by start and end
# ============================================================================

if {[info exists ::env(PARTITION_VIEWS)]} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
  }
  foreach level {pme_slice pme_front} {
    read_liberty $::env(PARTITION_VIEWS)/$level/${level}_slow.lib
  }
  read_db $::env(RESULTS_DIR)/3_place.odb
  read_sdc $::env(TOP_SDC)
  source $::env(PROJECT_ROOT)/flow/parasitics.tcl
  set corner {}
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 3_place.odb 3_place.sdc
  set corner [list -corner slow]
}
estimate_parasitics -placement

# One line a failing or near endpoint: slack, startpoint, endpoint
set paths [find_timing_paths -path_delay max {*}$corner -group_path_count $::env(GROUP_PATHS) \
             -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts [format "path %.1f %s %s" [get_property $path slack] $start $end]
}
