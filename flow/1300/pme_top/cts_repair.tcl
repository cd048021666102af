# ============================================================================
# cts_repair.tcl : grade top repair, port registers held to the mean
# ============================================================================

# ----------------------------------------------------------------------------
# Data inputs out of the tree's hold repairs
# ----------------------------------------------------------------------------
# The inputs have no minimum delay outside, so their hold rests on the clock
# arrival of the register at the mean and of the capturing register, which
# routing moves. Padded here, particle_data met hold at FF by 17 ps once
# routed and setup at SS by 0.1 ps, with one hold buffer (30 ps at SS) too
# many on every bit. The data buses, each bit of which runs into a single
# register, are left to the repair after routing, which reads the routed
# clock. The control inputs stay here, since they also run long paths that
# a repair after routing could not pad around (force_ready missed hold at
# FF by 22.7 ps into the FIFO's empty flag when left to it).
set ::port_inputs [get_ports {particle_data[*] potential_data[*]}]
#
# The hold repairs at the tree also take the HB delay cells, which the list
# of cells not to use bars with every xp cell, in place of chains of BUFx2
# and BUFx4, as the slice's do.
set ::delay_cells [get_lib_cells -quiet {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[llength $::delay_cells] == 0} {
  utl::error FLW 966 "no HB delay cell in the libraries for the hold repair"
}

rename repair_timing_helper tree_repair_timing
proc repair_timing_helper {args} {
  if {"-hold" ni $args} {
    tree_repair_timing {*}$args
    return
  }
  # Reading the constraints again adds to the exceptions and keeps this one,
  # which would hide the inputs' hold from the stages that follow
  set_false_path -hold -from $::port_inputs
  unset_dont_use $::delay_cells
  tree_repair_timing {*}$args
  set_dont_use $::delay_cells
  unset_path_exceptions -hold -from $::port_inputs
}

source $::env(PROJECT_ROOT)/flow/pme_top/cts_repair.tcl

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# An input delay that refers to a register pin gets no credit for the clock
# path that it shares with the capturing register, so the derates on both
# insertion delays already take some 35 ps of hold at FF and 50 ps of setup
# at SS from every port path. A port register clocked later than the mean
# loses that much more hold. Each port register later than port_limit
# after the mean at either corner is moved onto a nearby leaf of its own
# clock gate, or of no gate, whose registers lie nearest the mean, with at
# most two moved onto one leaf.
set ::port_limit 6.0
set ::port_reach 60.0

proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 24} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [$driver instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

proc clock_pin_of {cell} {
  if {[string match ICG* [get_property $cell ref_name]]} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [string match */CLK [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}

proc port_registers {} {
  set found {}
  foreach port [all_inputs] {
    if {[regexp {^(clk|rst_n|scan_en|scan_in.*)$} [get_full_name $port]]} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      set clock [clock_pin_of $cell]
      if {$clock ne ""} {
        dict set found [get_full_name $clock] 1
      }
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $cell is_macro]} {
        continue
      }
      set clock [clock_pin_of $cell]
      if {$clock ne ""} {
        dict set found [get_full_name $clock] 1
      }
    }
  }
  return [dict keys $found]
}

proc port_offsets {pin} {
  lmap corner $::branch_corners {
    expr {[clock_mid $pin $corner] - [dict get $::top_mean $corner]}
  }
}

proc worst_offset {offsets} {
  set worst 0.0
  foreach offset $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc report_port_registers {label} {
  set pins [port_registers]
  foreach corner $::branch_corners {
    dict set ::top_mean $corner [mean_clock_arrival clk $corner]
  }
  set outside 0
  set early 0.0
  set late 0.0
  foreach name $pins {
    set offsets [port_offsets [get_pins $name]]
    set early [expr {min($early, [tcl::mathfunc::min {*}$offsets])}]
    set late  [expr {max($late, [tcl::mathfunc::max {*}$offsets])}]
    if {abs([worst_offset $offsets]) > $::port_limit} {
      incr outside
    }
  }
  puts [format "Port registers %s: %d, %d beyond %.0f ps, from %+.1f to %+.1f ps" \
    $label [llength $pins] $outside $::port_limit $early $late]
}

# Leaf nets of the tree: a tree buffer that drives registers
proc leaf_nets {} {
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match clkbuf_* [get_full_name [$driver instance]]]} {
      continue
    }
    set offsets [port_offsets $pin]
    if {[lindex $offsets 0] in {"" INF -INF}} {
      continue
    }
    dict lappend leaves [get_full_name $net] $offsets
  }
  set found {}
  dict for {net all} $leaves {
    set means [lmap index [lsearch -all $::branch_corners *] {
      expr {[tcl::mathop::+ {*}[lmap offsets $all {lindex $offsets $index}]] / [llength $all]}
    }]
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set box [[[ord::get_db_block] findInst [get_full_name [$driver instance]]] getBBox]
    dict set found $net [list [gate_of $driver] $means [$box xCenter] [$box yCenter]]
  }
  return $found
}

report_port_registers before

set block  [ord::get_db_block]
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set leaves [leaf_nets]
set moved  0
set taken  {}
foreach name [port_registers] {
  set pin     [get_pins $name]
  set current [port_offsets $pin]
  if {[tcl::mathfunc::max {*}$current] <= $::port_limit} {
    continue
  }
  set gate     [gate_of $pin]
  set box      [[$block findInst [get_full_name [$pin instance]]] getBBox]
  set best     ""
  set best_gap [expr {abs([worst_offset $current]) - 2.0}]
  dict for {net entry} $leaves {
    lassign $entry leaf_gate means x y
    if {$leaf_gate ne $gate || [dict exists $taken $net] && [dict get $taken $net] >= 2} {
      continue
    }
    set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
    if {$distance > $::port_reach} {
      continue
    }
    set gap [expr {abs([worst_offset $means])}]
    if {$gap < $best_gap} {
      set best     $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    continue
  }

  # Each move is timed, and undone unless the register comes nearer the mean
  set iterm [$block findITerm $name]
  set old   [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $best]
  estimate_parasitics -placement
  if {abs([worst_offset [port_offsets $pin]]) >= abs([worst_offset $current])} {
    $iterm disconnect
    $iterm connect $old
    estimate_parasitics -placement
    continue
  }
  dict incr taken $best
  incr moved
}
estimate_parasitics -placement
puts [format "Port registers: %d moved onto leaves nearer the mean" $moved]
report_port_registers after

# ----------------------------------------------------------------------------
# Repair again on the moved clocks
# ----------------------------------------------------------------------------
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold -max_buffer_percent 40 {*}[env_var_or_empty TOP_HOLD_OPTIONS]
read_sdc $::env(TOP_SDC)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_port_registers final
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

rename repair_timing_helper {}
rename tree_repair_timing repair_timing_helper
