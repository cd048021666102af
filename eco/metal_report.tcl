# ============================================================================
# metal_report.tcl : counter paths of a routed top at one corner
# ============================================================================

set corner $::env(REPORT_CORNER)
set tag    [dict get {slow SS fast FF} $corner]

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
foreach level {pme_slice pme_front} {
  read_liberty $::env(PARTITION_VIEWS)/$level/${level}_${corner}.lib
}

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
source $::env(PROJECT_ROOT)/flow/pme_top/layer_rc.tcl
read_spef $::env(STAGE_SPEF)

# ----------------------------------------------------------------------------
# Whole top
# ----------------------------------------------------------------------------
puts [format "${corner}_wns_ps %.1f" [worst_slack -max]]
puts [format "${corner}_tns_ps %.1f" [total_negative_slack -max]]
puts [format "${corner}_hold_ps %.1f" [worst_slack -min]]

# ----------------------------------------------------------------------------
# Counter flops
# ----------------------------------------------------------------------------
set data_pins [all_registers -data_pins]
foreach counter {particles clipped outside} {
  set pins {}
  foreach pin $data_pins {
    set name [get_full_name $pin]
    if {[regexp "^u_control\\.${counter}\\\\?\\\[\[0-9\]+\\\\?\\\]\\\$_DFF_P_/D\$" $name]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 32} {
    error "metal: [llength $pins] data pins of u_control.$counter, 32 expected"
  }
  set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  set hold  [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  puts [format "${corner}_${counter}_setup_ps %.1f" $setup]
  puts [format "${corner}_${counter}_hold_ps %.1f" $hold]
  report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -to $pins -fields {slew cap fanout} -digits 1
}

# ----------------------------------------------------------------------------
# Paths through the spares taken
# ----------------------------------------------------------------------------
if {[info exists ::env(METAL_USED)]} {
  set handle [open $::env(METAL_USED)]
  set names [lmap line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
    lindex [split $line ,] 0
  }]
  close $handle
  set outputs [get_pins [lmap name $names {string cat $name /Y}]]
  set setup [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
  set hold  [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_min}]]
  puts [format "${corner}_spares_setup_ps %.1f" $setup]
  puts [format "${corner}_spares_hold_ps %.1f" $hold]
}
puts "${corner}_report complete"
