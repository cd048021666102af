# ============================================================================
# cts_finish.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]
source $::env(SCAN_REORDER_TCL)

# ----------------------------------------------------------------------------
# SRAM clock gates onto the register tree
# ----------------------------------------------------------------------------
# A leaf qualifies only if buffers, or inverters in pairs, alone lie
# between it and the clock port, since a leaf behind a clock gate would gate
# the SRAM too
proc ungated_clock_net {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return [expr {$inversions % 2 == 0}]
}

# Leaf buffers drive register clock pins from an ungated branch. Each SRAM's
# gate is placed at the macro's clock pin and fed from the branch
# SRAM_CLOCK_LEVELS above the nearest leaf buffer. The SRAMs ask for 50 ps of
# hold at their inputs, and their clock-to-output is over 200 ps, so an SRAM
# clocked ahead of its registers needs fewer hold buffers and loses nothing
# on reads.
set leaf_buffers {}
set seen {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {![ungated_clock_net $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_buffers [$iterm getInst]
    }
  }
}
if {[llength $leaf_buffers] == 0} {
  utl::error FLW 942 "no ungated leaf of the register tree"
}

# Net that feeds a tree buffer, some levels up, stopping at the port
proc feeding_net {buffer levels} {
  set net [[$buffer findITerm A] getNet]
  for {set level 1} {$level < $levels && [llength [$net getBTerms]] == 0} {incr level} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  return $net
}

# Gates just outside their macro's pin edge, inside the core
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach entry $::sram_clock_gates {
  lassign $entry macro gate
  set box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$macro getBBox]
  set master [$gate getMaster]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - 2 * $dbu - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement

# Each gate hangs from the branch SRAM_CLOCK_LEVELS above the leaf buffer
# nearest to where the gate now stands
foreach entry $::sram_clock_gates {
  lassign $entry macro gate
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set distance 0
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set length [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $length < $distance} {
      set best $buffer
      set distance $length
    }
  }
  [$gate findITerm CLK] connect [feeding_net $best $::env(SRAM_CLOCK_LEVELS)]
  utl::info FLW 941 [format "%s clocked from above %s, %.1f um away" [$gate getName] [$best getName] \
    [expr {$distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# The port delays follow the registers' mean clock arrival once the tree is
# marked built. The flow's copy of the SDC is not available in this step.
# Their reference pin is the register nearest the mean when the SDC is read.
# Chosen on placement estimates it lay 8 ps ahead of the routed slice's
# mean, and every port input got that much more hold repair. A global route
# gives arrivals closer to the routed ones.
global_route -allow_congestion
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Scan shift has a mode of its own at sign-off. Here scan_en is left free,
# so that hold repair also covers the shift paths into the scan inputs.
unset_case_analysis [get_ports scan_en]

# In func scan_en is held low, and in shift the period is 10 ns, so setup
# from scan_en is never timed here. This keeps repair off the enable tree.
set_false_path -setup -from [get_ports scan_en]

# The banks' accumulate loop must keep 60 ps of setup slack at sign-off for
# the later saturating add, so the flow repairs its registers against that
# much more uncertainty. Sign-off reads the SDC without it.
if {[info exists ::env(ACCUMULATE_RESERVE)]} {
  set accumulate_clocks [get_pins {g_bank*lower_sum_q*/CLK g_bank*pending_q*/CLK}]
  set_clock_uncertainty -setup [expr {25 + $::env(ACCUMULATE_RESERVE)}] $accumulate_clocks
  utl::info FLW 944 "[llength $accumulate_clocks] accumulate loop registers held to a setup reserve"
}

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1
