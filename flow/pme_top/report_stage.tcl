# ============================================================================
# report_stage.tcl : one corner's timing and clock of a top stage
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

# Estimates may be priced by a hook of the router's settings
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
  source $::env(ESTIMATE_HOOK)
}

switch $::env(REPORT_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted      {
    read_spef $::env(STAGE_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts [format "${corner}_wns_ps %.1f" [worst_slack -max]]
puts [format "${corner}_tns_ps %.1f" [total_negative_slack -max]]
puts [format "${corner}_hold_ps %.1f" [worst_slack -min]]
puts [format "${corner}_hold_tns_ps %.1f" [total_negative_slack -min]]
report_checks -path_delay max -to [get_pins u_slice0/clk] -fields {slew cap fanout} -digits 1 -path_group clk -unconstrained
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1

# ----------------------------------------------------------------------------
# Clock arrival at every register and partition clock pin
# ----------------------------------------------------------------------------
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  # Spare flops have their clock pin tied low, and read minus infinity
  if {$arrival ni {"" INF -INF}} {
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
}
foreach level {u_front u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [get_pins $level/clk]
  puts [format "${corner}_clock_pin_%s_ps %.1f" $level [get_property $pin arrival_max_rise]]
}

# Mid-points of early and late arrival, as the port budgets count them: the
# top's registers against the slices', whose mean behind the pin comes from
# the file beside each view
set slice_file $::env(PARTITION_VIEWS)/pme_slice/pme_slice_${corner}_clock.txt
if {[file exists $slice_file]} {
  set handle [open $slice_file]
  set slice_clock [dict create {*}[read $handle]]
  close $handle
  set slice_mids {}
  foreach level {u_slice0 u_slice1 u_slice2 u_slice3} {
    with_output_to_variable report [list report_arrival -digits 3 $level/clk]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late
    lappend slice_mids [expr {($early + $late) / 2 + [dict get $slice_clock clock_mean_ps]}]
  }
  puts [format "${corner}_slice_registers_mid_ps %.1f" [expr {[tcl::mathop::+ {*}$slice_mids] / 4}]]
}
puts [format "${corner}_top_registers_mid_ps %.1f" [mean_clock_arrival clk]]

set values [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "${corner}_top_registers %d" [llength $values]]
puts [format "${corner}_top_latency_min_ps %.1f" [lindex $values 0]]
puts [format "${corner}_top_latency_mean_ps %.1f" $mean]
puts [format "${corner}_top_latency_max_ps %.1f" [lindex $values end]]
puts [format "${corner}_top_skew_ps %.1f" [expr {[lindex $values end] - [lindex $values 0]}]]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "${corner}_cells %d" $cells]
puts [format "${corner}_slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Registers far from the mean
# ----------------------------------------------------------------------------
set far [lsort -real -index 1 [lmap entry $arrivals {
  if {abs([lindex $entry 1] - $mean) <= 30.0} { continue }
  set entry
}]]
puts [format "${corner}_registers_off_mean %d" [llength $far]]
foreach entry [lrange $far 0 9] {
  puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry [lrange $far end-4 end] {
  puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
