# ============================================================================
# period_study.tcl : a routed level timed at another clock period
# ============================================================================

set kit $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Cells, macros and the level's views
# ----------------------------------------------------------------------------
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram_256x128.lef
foreach lef $::env(STUDY_LEFS) {
  read_lef $lef
}

foreach vt {LVT RVT SLVT} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
foreach lib $::env(STUDY_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Routed layout, its slow parasitics and the constraints at the new period
# ----------------------------------------------------------------------------
read_def $::env(STUDY_DEF)
read_spef $::env(STUDY_SPEF)
set ::clock_tree_built 1
set PME_MODE func
source $::env(STUDY_SDC)
set_propagated_clock [all_clocks]

# One line an endpoint at or below the margin: slack in ps, start, end
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max $::env(STUDY_MARGIN)]
set out [open $::env(STUDY_OUT) w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $out [format "path %.1f %s %s" [get_property $path slack] $start $end]
}
close $out
puts "study_paths [llength $paths]"
puts [format "study_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
