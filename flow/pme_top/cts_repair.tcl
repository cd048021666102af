# ============================================================================
# cts_repair.tcl : branch delays and port budgets on the tree, then repair
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set delay_cell BUFx2_ASAP7_75t_SL
set delay_step 11.0

# ----------------------------------------------------------------------------
# Tree evened out
# ----------------------------------------------------------------------------
# The tree builder balances gated branches coarsely. One round of its own
# repair took the spread of the top's registers from 72 to 58 ps.
repair_clock_tree -no_timing -max_skew 25
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Late groups
# ----------------------------------------------------------------------------
# Registers behind one clock gate, or on one leaf net where no gate is
# between, form a group. A group whose registers lie on average more than
# 15 ps after the mean of the top's registers is hung on a net of the tree
# nearer the root, through buffers only, so that no gate is passed. The
# counter gate of the register port sat 34 ps late otherwise.
set late_limit 15.0

proc held {cell} {
  return [[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]
}

proc group_head {pin} {
  set net  [get_nets -of_objects $pin]
  set leaf ""
  for {set level 0} {$level < 6} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [$driver instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_pins -of_objects $cell -filter "name == CLK"]
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {![string match BUF* [get_property $cell ref_name]] || [llength $input] != 1
        || [held $cell]} {
      break
    }
    if {$leaf eq ""} {
      set leaf $input
    }
    set net [get_nets -of_objects $input]
  }
  return [expr {$leaf eq "" ? $pin : $leaf}]
}

proc register_groups {} {
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    # Spare flops have their clock pin tied low, and read minus infinity
    if {$arrival in {"" INF -INF}} {
      continue
    }
    dict lappend groups [get_full_name [group_head $pin]] $arrival
  }
  return $groups
}

set groups [register_groups]
set all [concat {*}[dict values $groups]]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set moved 0
dict for {head arrivals} $groups {
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  if {$late <= $late_limit} {
    continue
  }
  set pin     [get_pins $head]
  set arrival [get_property $pin arrival_max_rise]
  set best     ""
  set best_gap $late
  set net      [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell  [$driver instance]
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {![string match BUF* [get_property $cell ref_name]] || [llength $input] != 1
        || [held $cell]} {
      break
    }
    set gain [expr {$arrival - [get_property $input arrival_max_rise]}]
    if {$gain > 2 * $late} {
      break
    }
    if {abs($gain - $late) < $best_gap} {
      set best     [get_nets -of_objects $input]
      set best_gap [expr {abs($gain - $late)}]
    }
    set net [get_nets -of_objects $input]
  }
  if {$best eq ""} {
    continue
  }
  set block  [ord::get_db_block]
  set iterm  [$block findITerm [get_full_name $pin]]
  $iterm disconnect
  $iterm connect [$block findNet [get_full_name $best]]
  incr moved
}
estimate_parasitics -placement
puts [format "Late groups: %d moved nearer the root" $moved]

# ----------------------------------------------------------------------------
# Early groups
# ----------------------------------------------------------------------------
# The tree spreads the top's registers over some 55 ps, more than the
# slices' registers, and the spread adds to the skew across the levels. A
# group whose registers lie on average more than 15 ps before the latest
# tenth of the top's registers gets delay buffers ahead of its head, the
# leaf driver or the clock gate, in two rounds. The branch delay below then
# needs that much less.
set early_limit 15.0

for {set round 0} {$round < 2} {incr round} {
  set groups [register_groups]
  set all    [concat {*}[dict values $groups]]
  set late   [lindex [lsort -real $all] [expr {int(0.9 * [llength $all])}]]
  set delayed 0
  dict for {head arrivals} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set steps [expr {int(round(($late - $group_mean - $early_limit / 2) / $delay_step))}]
    if {$late - $group_mean < $early_limit || $steps < 1} {
      continue
    }
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $delay_cell -load_pins $head \
        -buffer_name clock_delay -net_name clock_delay_net
    }
    incr delayed
  }
  puts [format "Early groups, round %d: %d delayed toward %.1f ps" $round $delayed $late]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Branches level with the slices' registers
# ----------------------------------------------------------------------------
# Sign-off times the top against the partitions' Liberty views, with port
# budgets that count from the mean arrival at the top's own registers. Flat
# timing counts from the mean over every register of the die, most of them
# inside the slices. The two agree only if the top's registers, and the
# front end's, are clocked level with the slices' registers. Each view's
# mean arrival behind its clock pin is read from the file written beside
# it, and the mid-point of early and late arrival is compared, as the port
# budgets do.
proc view_clock {level corner} {
  set path $::env(PARTITION_VIEWS)/$level/${level}_${corner}_clock.txt
  if {![file exists $path]} {
    utl::error FLW 971 "no clock arrival file $path beside the view of $level"
  }
  set file [open $path]
  set values [dict create {*}[read $file]]
  close $file
  return [dict get $values clock_mean_ps]
}

proc clock_mid {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    utl::error FLW 972 "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# The front end's branch moves from the junction onto its return leg
set front_buffer [[ord::get_db_block] findInst clock_front]
set return_net   [[ord::get_db_block] findNet $::front_return_net]
set junction_net [[$front_buffer findITerm A] getNet]
foreach object [list $front_buffer $return_net $junction_net] {
  $object setDoNotTouch 0
}
[$front_buffer findITerm A] disconnect
[$front_buffer findITerm A] connect $return_net
foreach object [list $front_buffer $return_net $junction_net] {
  $object setDoNotTouch 1
}
estimate_parasitics -placement

# Under its wide rule the trunk is priced on wide M6 and M7 wires, and read
# 30 ps faster here than once routed, where one of its nets took M4 beside
# the buses of the central channel. The rule is taken off while the branches
# are measured, which read the trunk within 3 ps of its routed delay, and
# given back afterwards.
set block      [ord::get_db_block]
set trunk_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] clock_trunk_net_*]
set trunk_rule [[$block findNet [lindex $trunk_nets 0]] getNonDefaultRule]
foreach name $trunk_nets {
  [$block findNet $name] setNonDefaultRule NULL
}
estimate_parasitics -placement

# The hooks run inside a procedure, so what the measures share is global
set ::branch_corners {slow fast}
foreach corner $::branch_corners {
  set arrivals [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    expr {[clock_mid $slice/clk $corner] + [view_clock pme_slice $corner]}
  }]
  dict set ::slice_level $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set ::front_behind $corner [view_clock pme_front $corner]
}

# A branch's delay cells lose more of their delay at the fast corner than
# the slices' tree does, and a branch level with the slices at the slow
# corner came 10 ps early at the fast one. The offset that a branch is set
# by is the mean of its offsets at the two corners.
proc top_offset {} {
  set offsets [lmap corner $::branch_corners {
    expr {[mean_clock_arrival clk $corner] - [dict get $::slice_level $corner]}
  }]
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

proc front_offset {} {
  set offsets [lmap corner $::branch_corners {
    expr {[clock_mid u_front/clk $corner] + [dict get $::front_behind $corner]
          - [dict get $::slice_level $corner]}
  }]
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# A level may hold the last buffer of a branch, which drives the branch's
# loads, to a slew at those loads in CLOCK_PAD_SLEW (ps), and sizes that
# miss it are passed over
proc pad_too_slow {cell} {
  if {![env_var_exists_and_non_empty CLOCK_PAD_SLEW]} {
    return 0
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::env(CLOCK_PAD_SLEW)} {
      return 1
    }
  }
  return 0
}

# Each branch grows by one delay buffer at a time, next to its loads, until
# its offset is no longer negative, or for the top's own branch no longer
# below CLOCK_TOP_AIM where a level sets it. The last buffer is taken out
# again where the branch lies closer without it, and is otherwise sized to
# the cell that brings the branch closest, since one buffer came to as much
# as 20 ps.
proc pad_branch {name load_pins measure} {
  upvar delay_cell delay_cell
  set aim 0.0
  if {$name eq "clock_top" && [env_var_exists_and_non_empty CLOCK_TOP_AIM]} {
    set aim $::env(CLOCK_TOP_AIM)
  }
  set added    {}
  set previous ""
  set offset   [expr {[{*}$measure] - $aim}]
  while {$offset < 0} {
    set previous $offset
    lappend added [insert_buffer -buffer_cell $delay_cell -load_pins $load_pins \
                     -buffer_name ${name}_delay -net_name ${name}_delay_net]
    estimate_parasitics -placement
    set offset [expr {[{*}$measure] - $aim}]
  }
  # Under a slew limit the last buffer is sized first, so that a slow BUFx2
  # that overshoots is not taken out where a larger cell would fit
  if {[env_var_exists_and_non_empty CLOCK_PAD_SLEW] && [llength $added]} {
    set last [get_cells [get_full_name [lindex $added end]]]
    set best [list Inf BUFx8_ASAP7_75t_SL]
    foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8} {
      replace_cell $last ${size}_ASAP7_75t_SL
      estimate_parasitics -placement
      if {[pad_too_slow $last]} {
        continue
      }
      set gap [expr {abs([{*}$measure] - $aim)}]
      if {$gap < [lindex $best 0]} {
        set best [list $gap ${size}_ASAP7_75t_SL]
      }
    }
    replace_cell $last [lindex $best 1]
    estimate_parasitics -placement
    set offset [expr {[{*}$measure] - $aim}]
  }
  if {$previous ne "" && $offset > -$previous} {
    set block  [ord::get_db_block]
    set buffer [$block findInst [get_full_name [lindex $added end]]]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set added [lrange $added 0 end-1]
    estimate_parasitics -placement
    set offset [expr {[{*}$measure] - $aim}]
  }
  if {[llength $added]} {
    set last [get_cells [get_full_name [lindex $added end]]]
    set best [list [expr {abs($offset)}] [get_property $last ref_name]]
    if {[pad_too_slow $last]} {
      set best [list Inf ""]
    }
    foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8} {
      replace_cell $last ${size}_ASAP7_75t_SL
      estimate_parasitics -placement
      if {[pad_too_slow $last]} {
        continue
      }
      set gap [expr {abs([{*}$measure] - $aim)}]
      if {$gap < [lindex $best 0]} {
        set best [list $gap ${size}_ASAP7_75t_SL]
      }
    }
    if {[lindex $best 1] eq ""} {
      set best [list 0 BUFx8_ASAP7_75t_SL]
    }
    replace_cell $last [lindex $best 1]
    estimate_parasitics -placement
    set offset [expr {[{*}$measure] - $aim}]
  }
  puts [format "Branch %s: %d delay buffers, %+.1f ps from the slices' registers" \
    $name [llength $added] [expr {$offset + $aim}]]
  return $added
}

# Release 1.3's tree is built with a bound of 60 um between its cells, and
# its registers then lie after the slices', which no delay on the top's own
# branch can take back. Where TOP_SLICE_PAD is 1 and the top's registers
# lie after the slices', the four slice clock pins get delay buffers on the
# trunk's last net, until the slices' registers are level with the top's.
# The front end's branch is then brought level with the slices as before.
proc measure_slices {} {
  foreach corner $::branch_corners {
    set arrivals [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      expr {[clock_mid $slice/clk $corner] + [view_clock pme_slice $corner]}
    }]
    dict set ::slice_level $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
}

proc slice_offset {} {
  measure_slices
  return [expr {-[top_offset]}]
}

set slice_cells {}
if {[env_var_exists_and_non_empty TOP_SLICE_PAD] && $::env(TOP_SLICE_PAD) && [top_offset] > 0} {
  set slice_pins [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} {get_full_name [get_pins $slice/clk]}]
  set slice_net  [get_nets -of_objects [get_pins u_slice0/clk]]
  unset_dont_touch $slice_net
  set slice_cells [pad_branch clock_slices $slice_pins slice_offset]
  set_dont_touch $slice_net
  measure_slices
}

set tap_loads [lmap pin [get_pins -of_objects [get_nets clock_tap] -filter "direction == input"] {
  get_full_name $pin
}]
unset_dont_touch [get_nets clock_front_net]
set branch_cells [concat [pad_branch clock_top $tap_loads top_offset] \
                    [pad_branch clock_front u_front/clk front_offset]]
set branch_names [lmap cell [concat $slice_cells $branch_cells] {get_full_name $cell}]
if {[llength $branch_names]} {
  set_dont_touch [get_cells $branch_names]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $branch_names]]]
}
foreach corner $::branch_corners {
  puts [format "Registers at the %s corner: top %.1f ps, front end %.1f ps, slices %.1f ps" $corner \
    [mean_clock_arrival clk $corner] \
    [expr {[clock_mid u_front/clk $corner] + [dict get $::front_behind $corner]}] \
    [dict get $::slice_level $corner]]
}

foreach name $trunk_nets {
  [$block findNet $name] setNonDefaultRule $trunk_rule
}
source $::env(SCAN_REORDER_TCL)
if {[env_var_exists_and_non_empty SCAN_LOCKUP_TCL]} {
  source $::env(SCAN_LOCKUP_TCL)
}

# The budgets follow the shifted mean
read_sdc $::env(TOP_SDC)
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
repair_timing_helper -hold -max_buffer_percent 40 {*}[env_var_or_empty TOP_HOLD_OPTIONS]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The repair after routing mends no slew, and the estimates give no wire to
# a net that the mode holds constant. One branch of scan_en ran 155 um from
# a BUFx3 to a clock gate's SE pin, estimated here at 239 ps, and reached
# 357 ps against the limit of 320 ps once routed. With 35% of the limit in
# hand a 109 um net of the central channel still broke it by 5%. The slews
# are repaired with scan_en free and half of the limit in hand, which added
# some 470 buffers.
estimate_parasitics -placement
repair_design -slew_margin 50
read_sdc $::env(TOP_SDC)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
