# ============================================================================
# report_stage.tcl : timing, clock and area figures of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# The final database keeps the constraints of the fill step
set stage $::env(REPORT_STAGE)
load_design $stage.odb [expr {$stage eq "6_final" ? "6_1_fill.sdc" : "$stage.sdc"}]

# The functional constraints, read again with the tree built, without the
# flow's own setup reserve on the accumulate loop
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(ACCUMULATE_RESERVE)]} {
  unset_clock_uncertainty -setup [get_pins {g_bank*lower_sum_q*/CLK g_bank*pending_q*/CLK}]
}

if {$::env(REPORT_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_DIR)/$stage.spef
  read_spef $::env(REPORT_DIR)/$stage.spef
} else {
  estimate_parasitics -$::env(REPORT_PARASITICS)
}

# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at both
# ----------------------------------------------------------------------------
puts [format "wns_ps %.1f" [worst_slack -max -corner slow]]
puts [format "tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts [format "hold_fast_ps %.1f" [worst_slack -min -corner fast]]
puts [format "hold_slow_ps %.1f" [worst_slack -min -corner slow]]
puts [format "hold_tns_ps %.1f" [total_negative_slack -min -corner fast]]
foreach {name pattern} {accumulate_pending_ps g_bank*pending_q*/D accumulate_lower_ps g_bank*lower_sum_q*/D} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] > 0} {
    set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    puts [format "%s %.1f" $name $worst]
  }
}

report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Latency of every register clock pin, late at the slow corner and early at
# the fast one, and the spread around the mean of the registers on port
# paths (reset and scan enable trees aside)
set port_names {}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk rst_n scan_en}} {
    lappend data_inputs $port
  }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  dict set port_names [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![$pin is_top_level_port]} {
    dict set port_names [get_full_name [$pin instance]] 1
  }
}

foreach corner {slow fast} {
  set latencies {}
  set port_latencies {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell_name [get_full_name [$pin instance]]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
    # Spare flops have their clock pin tied low, and read minus infinity
    if {$arrival in {"" INF -INF}} {
      continue
    }
    lappend latencies $arrival
    if {[dict exists $port_names $cell_name]} {
      lappend port_latencies $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set low  [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set port_spread 0.0
  foreach arrival $port_latencies {
    set port_spread [expr {max($port_spread, abs($arrival - $mean))}]
  }
  puts [format "insertion_%s_ps %.1f" $corner $high]
  puts [format "skew_%s_ps %.1f" $corner [expr {$high - $low}]]
  puts [format "port_spread_%s_ps %.1f" $corner $port_spread]
  puts [format "port_registers_%s %d" $corner [llength $port_latencies]]
}
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.1f" $cell_area]
