# ============================================================================
# report_loop.tcl : setup of the trial bank's register groups
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

# The synthesized netlist is timed with ideal wires, the placement with
# estimated ones, and the global route with its own wires and the built
# tree, against which the constraints are read again for the port delays
switch $::env(REPORT_ODB) {
  1_synth.odb {}
  3_place.odb {
    estimate_parasitics -placement
  }
  default {
    set ::clock_tree_built 1
    source $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
}

puts [format "wns_ps %.1f" [worst_slack -max -corner slow]]
puts [format "tns_ps %.1f" [total_negative_slack -max -corner slow]]

# ----------------------------------------------------------------------------
# Worst setup slack by register group
# ----------------------------------------------------------------------------
set groups {
  loop_ps     {lower_sum_q*/D pending_q*/D}
  capture_ps  {read_q*/D}
  partial_ps  {partial_*_q*/D}
  former_ps   {former_q*/D}
  lane_ps     {contribution_q*/D upper_q*/D}
}
foreach {name patterns} $groups {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    utl::error FLW 965 "no register of $name matches $patterns"
  }
  set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  puts [format "%s %.1f" $name $worst]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set loop_ends [get_pins -quiet {lower_sum_q*/D pending_q*/D}]
report_checks -path_delay max -corner slow -to $loop_ends -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
