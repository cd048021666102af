# ============================================================================
# cts_repair.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# The tree reaches the register port beside the clock pin some 35 ps before
# the mean of the top's registers, outside the 30 ps window of the port
# registers. A leaf whose registers lie early on average gets delay buffers
# ahead of its driver, one leaf net at a time, in two rounds.
set leaf_limit  12.0
set delay_cell  BUFx2_ASAP7_75t_L
set delay_step  15.0

proc leaf_arrivals {} {
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $arrival
  }
  return $leaves
}

for {set round 0} {$round < 2} {incr round} {
  set leaves [leaf_arrivals]
  set all [concat {*}[dict values $leaves]]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set delayed 0
  dict for {net arrivals} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set steps [expr {int(round(($mean - $leaf_mean) / $delay_step))}]
    if {$mean - $leaf_mean < $leaf_limit || $steps < 1} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
    if {[llength $input] != 1} {
      continue
    }
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_full_name $input] \
        -buffer_name clock_delay -net_name clock_delay_net
    }
    incr delayed
  }
  puts [format "Early leaves, round %d: %d delayed, mean arrival %.1f ps" $round $delayed $mean]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Output FIFO entry gates
# ----------------------------------------------------------------------------
# Each entry gate of the output FIFO takes its enable from force_ready, whose
# budget counts from the mean arrival at the registers, while the gate
# itself sits near the top of its own subtree, some 220 ps earlier, and
# needs 50 ps of setup. Two delay buffers ahead of each gate's clock pin
# move that check, and the entry's registers, 30 ps later. The entries'
# read into the head register has the slack to give.
set gate_delay_steps 2
foreach pin [get_pins -quiet u_force_fifo.g_entry*.u_entry_gate.u_icg/CLK] {
  for {set step 0} {$step < $gate_delay_steps} {incr step} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_full_name $pin] \
      -buffer_name gate_delay -net_name gate_delay_net
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup in functional mode
# ----------------------------------------------------------------------------
repair_timing_helper -setup

# ----------------------------------------------------------------------------
# Hold in both modes
# ----------------------------------------------------------------------------
# With scan_en free the hold repair also covers the shift paths along the
# chains. The constraints are then read once more, so that later stages do
# not time scan_en into every scan flop at the functional period.
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold -max_buffer_percent 40
read_sdc $::env(TOP_SDC)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
