# ============================================================================
# reset_entry.tcl : rst_n reaches one register's data input
# ============================================================================

# Every register clear of the synchronizer passes its fall on, so the search
# follows clear and preset arcs. A register outside the synchronizer whose
# data input the fall reaches takes the reset decision at an edge of its
# own: there must be exactly one.
set sync_prefix u_reset_sync
set limit_ps    $::env(RESET_ENTRY_LIMIT_PS)
set period_ps   1000

# ----------------------------------------------------------------------------
# Netlist at the slow corner
# ----------------------------------------------------------------------------
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach view $::env(RESET_ENTRY_VIEWS) {
  read_liberty $view
}
read_verilog $::env(RESET_ENTRY_NETLIST)
link_design pme_top
if {$::env(RESET_ENTRY_SPEF) ne ""} {
  read_spef $::env(RESET_ENTRY_SPEF)
}

# ----------------------------------------------------------------------------
# Paths from rst_n
# ----------------------------------------------------------------------------
# An ideal clock and no input delay leave each path's delay plus setup as
# the period less its slack, with no clock latency counted.
set sta_preset_clear_arcs_enabled 1
create_clock -name clk -period $period_ps [get_ports clk]
set_input_delay 0 -clock clk [get_ports rst_n]

set ends [find_timing_paths -from [get_ports rst_n] -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {[llength $ends] == 0} {
  puts "FAIL reset entry: no timing path from rst_n"
  exit 1
}

set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

set deciders {}
set worst_ps 0.0
foreach end $ends {
  set name [get_full_name [get_property $end endpoint]]
  if {![dict exists $data_pins $name] || [string first $sync_prefix $name] == 0} {
    continue
  }
  set slack_ps [get_property $end slack]
  set delay_ps [expr {$period_ps - $slack_ps}]
  puts [format "reaches %-60s %8.1f ps with setup" $name $delay_ps]
  lappend deciders $name
  if {$delay_ps > $worst_ps} {
    set worst_ps $delay_ps
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set count [llength $deciders]
puts "reset_entry_registers $count"
puts [format "reset_entry_delay_ps %.1f" $worst_ps]
if {$count != 1} {
  puts "FAIL reset entry: the fall of rst_n reaches $count registers outside the synchronizer"
  exit 1
}
if {$worst_ps > $limit_ps} {
  puts [format "FAIL reset entry: %.1f ps from rst_n to the reset register, over %d ps" $worst_ps $limit_ps]
  exit 1
}
puts [format "PASS reset entry: one register, %.1f ps from rst_n within %d ps" $worst_ps $limit_ps]
