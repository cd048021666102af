# ============================================================================
# eco.tcl : functional ECO of the routed slice database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db    [ord::get_db]
set out   $::env(ECO_REPORT_DIR)

# Sign-off constraints with the tree built. The flow's setup reserve on the
# accumulate loop was held for this change, so it is taken off.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set loop_clocks [get_pins {g_bank*lower_sum_q*/CLK g_bank*pending_q*/CLK}]
unset_clock_uncertainty -setup $loop_clocks

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc loop_slack {} {
  set slacks [lmap pin [get_pins {g_bank*pending_q*/D g_bank*lower_sum_q*/D}] {get_property $pin slack_max}]
  return [tcl::mathfunc::min {*}$slacks]
}

# Each corner reads the SPEF by name, since a SPEF read once annotates the
# first corner only and leaves fast-corner hold a few ps off.
proc timing_figures {tag} {
  set spef $::env(ECO_REPORT_DIR)/eco_${tag}.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set figures [dict create \
    wns_ps       [worst_slack -max -corner slow] \
    tns_ps       [total_negative_slack -max -corner slow] \
    hold_ps      [worst_slack -min -corner fast] \
    hold_slow_ps [worst_slack -min -corner slow] \
    loop_ps      [loop_slack]]
  dict for {name value} $figures {
    puts [format "%s_%s %.1f" $tag $name $value]
  }
  return $figures
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Pins of every signal net, to find the nets that the ECO changed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [timing_figures before]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
remove_fillers

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Start cells that changed place or size since the start, by step
proc report_changed {step} {
  global block start_cells
  set changed {}
  dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [cell_state $inst] ne $state} {
      lappend changed $name
    }
  }
  utl::report "eco: [llength $changed] start cells changed after $step [lrange $changed 0 9]"
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_pins [net_pins]

# Start cells stay locked to the end, so that only new and resized cells
# move. The legaliser and the repairs would otherwise shift them too.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cones from the patched netlist
# ----------------------------------------------------------------------------
# Gate and net names of the new netlist clash with the database's, so every
# new cell and net takes the eco_ prefix.
source $::env(ECO_CONES)

set new_cells {}
foreach {name master_name} [concat {*}$eco_cells] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_[string trim $name _]]
  dict set new_cells $name $inst
}

set new_nets [dict create]
set open_nets 0
proc key_net {key} {
  global block new_nets
  lassign $key kind name pin
  switch $kind {
    net {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block eco_net_[string trim $name _]]
      }
      return [dict get $new_nets $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "cone leaf $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_open[incr ::open_nets]]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
  }
}

foreach connection $eco_connections {
  lassign $connection name pin key
  [[dict get $new_cells $name] findITerm $pin] connect [key_net $key]
}

# Changed registers take their new data nets
set sweep {}
foreach load $eco_loads {
  lassign $load register pin key
  set iterm [[$block findInst $register] findITerm $pin]
  set old_net [$iterm getNet]
  set net [key_net $key]
  if {$old_net eq $net} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  if {$old_net ne "NULL"} {
    set driver [net_driver $old_net]
    if {$driver ne ""} {
      lappend sweep [[$driver getInst] getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A gate goes once none of its outputs has a load, and its drivers are
# looked at in turn. Registers, macros, clock gates and kept cells stay.
set removed {}
set sweep [lsort -unique $sweep]
while {[llength $sweep] > 0} {
  set inst  [$block findInst [lindex $sweep end]]
  set sweep [lrange $sweep 0 end-1]
  if {$inst eq "NULL" || [is_boundary $inst] || [is_physical $inst] || [$inst isDoNotTouch]} {
    continue
  }
  set used    0
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend outputs $net
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set used 1
      }
    } else {
      lappend inputs $net
    }
  }
  if {$used} {
    continue
  }

  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net [lsort -unique $inputs] {
    set driver [net_driver $net]
    if {$driver ne ""} {
      set name [[$driver getInst] getName]
      if {$name ni $sweep} {
        lappend sweep $name
      }
    }
  }
}
utl::report "eco: [dict size $new_cells] cells brought in, [llength $removed] removed"

# ----------------------------------------------------------------------------
# Placement of new and changed cells
# ----------------------------------------------------------------------------
# Each new gate starts at a register that its cone ends at, and moves from
# there only to a free site. A bank's cone takes its read word from beside the
# density SRAM and its sums from the loop registers, which in 1.1's slice lie
# on either side of two other SRAMs. Seeded between its inputs, a gate landed
# over the macros and was legalized beyond them, and its wires went round.
proc anchor_place {insts} {
  set anchored [dict create]
  foreach inst $insts {
    set net [net_of_output $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$load getMaster] getName]] && [$load isPlaced]} {
        dict set anchored [$inst getName] [$load getLocation]
        break
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $insts {
      if {![dict exists $anchored [$inst getName]]} {
        continue
      }
      set location [dict get $anchored [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} {
          continue
        }
        set name [[$driver getInst] getName]
        if {[dict exists $::new_names $name] && ![dict exists $anchored $name]} {
          dict set anchored $name $location
          set changed 1
        }
      }
    }
  }
  set loose {}
  foreach inst $insts {
    if {[dict exists $anchored [$inst getName]]} {
      $inst setLocation {*}[dict get $anchored [$inst getName]]
      $inst setPlacementStatus PLACED
    } else {
      lappend loose $inst
    }
  }
  utl::report "eco: [dict size $anchored] new gates start at the registers their cones end at, [llength $loose] between their neighbours"
  return $loose
}

proc net_of_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A gate whose cone reaches no register starts at the mean of its placed
# neighbours
proc seed_place {insts} {
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $insts {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour isPlaced]} {
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}

proc place_changed {} {
  detailed_placement
  check_placement -verbose
}

if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

# The rows under the SRAMs are reached only along the strip below them. New
# cells legalized there in 1.1's slice (143 under one force SRAM) sent their
# wires out past the macro's corner, where the route could not close. The new
# cells are held to a region without those strips until the last repair.
set core   [$block getCoreArea]
set spans  {}
set bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set bottom [expr {min($bottom, [$box yMin])}]
  }
}
set region [odb::dbRegion_create $block eco_outside_strips]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $bottom [$core xMax] [$core yMax]
set x [$core xMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span left right
  if {$left > $x} {
    odb::dbBox_create $region $x [$core yMin] $left $bottom
  }
  set x [expr {max($x, $right)}]
}
if {$x < [$core xMax]} {
  odb::dbBox_create $region $x [$core yMin] [$core xMax] $bottom
}
set group [odb::dbGroup_create $region eco_new_cells]
foreach inst [dict values $new_cells] {
  $group addInst $inst
}

set ::new_names [dict create]
foreach inst [dict values $new_cells] {
  dict set ::new_names [$inst getName] 1
}
seed_place [anchor_place [dict values $new_cells]]
place_changed
report_changed placement

# ----------------------------------------------------------------------------
# Repair before routing
# ----------------------------------------------------------------------------
# Start cells are held, so the repair sizes and buffers the new logic only.
set_dont_use $::env(DONT_USE_CELLS)
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

estimate_parasitics -placement
repair_design
report_changed repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
report_changed repair_timing
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
utl::report [format "eco: loop slack %.1f ps on placement estimates" [loop_slack]]
place_changed
report_changed "repair placement"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# A net loses its old wires when its pins changed or one of its cells moved
# or took another size.
proc touched_nets {} {
  global block start_pins start_cells
  set touched {}
  dict for {name pins} [net_pins] {
    set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins}]
    foreach pin $pins {
      set cell [lindex $pin 0]
      if {$changed || ![dict exists $start_cells $cell]} {
        set changed 1
        break
      }
      if {[dict get $start_cells $cell] ne [cell_state [$block findInst $cell]]} {
        set changed 1
        break
      }
    }
    if {$changed} {
      lappend touched [$block findNet $name]
    }
  }
  return $touched
}

proc clear_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set touched [touched_nets]

# Below each SRAM's pin edge the wires to its read pins meet those along the
# strip under it. Rerouting a few of them left shorts at a force SRAM's corner
# of 1.1's slice that further calls did not clear, so every signal net with a
# pin within 6 um of such a corner is routed again with the changed ones.
set corner_nets {}
set reach [expr {6 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pin [[$macro findITerm clk] getBBox]
  set corner_x [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? [$box xMin] : [$box xMax]}]
  set corner_y [$box yMin]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {abs($x - $corner_x) > $reach || abs($y - $corner_y) > $reach || [is_physical $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        dict set corner_nets [$net getName] $net
      }
    }
  }
}
set before [llength $touched]
set touched [lsort -unique [concat $touched [dict values $corner_nets]]]
utl::report "eco: [llength $touched] nets routed again, [expr {[llength $touched] - $before}] of them beside SRAM corners"
clear_wires $touched
global_route -end_incremental

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1 \
  -output_drc $out/eco_route_drc.rpt]
detailed_route {*}$route_args

# Markers the router's own check finds on the whole database
proc routing_violations {} {
  global out
  set report $out/eco_route_check.rpt
  file delete -force $report
  detailed_route -check_only -output_drc $report -verbose 0
  if {![file exists $report]} {
    error "eco: the routing check wrote no report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# The new wires can crowd a passage beside a macro, where a route of 1.1's
# slice ended with 12 shorts and spacing markers at the corner of a force
# SRAM. A further call goes on from the wires in place and clears them.
proc close_route {route_args step} {
  for {set call 1} {$call <= 3} {incr call} {
    set left [routing_violations]
    if {$left == 0} {
      return
    }
    utl::report "eco: $left routing violations after $step, route call $call"
    detailed_route {*}$route_args
  }
  set left [routing_violations]
  if {$left > 0} {
    error "eco: $left routing violations left after $step"
  }
}

close_route $route_args "the first route"

# Repair on extracted parasitics, from the tools' hook
if {[info exists ::env(ECO_ROUTE_REPAIR_TCL)] && $::env(ECO_ROUTE_REPAIR_TCL) ne ""} {
  source $::env(ECO_ROUTE_REPAIR_TCL)
}

report_changed "routing repair"

# Rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
close_route $route_args "repair"

foreach inst $held {
  $inst setDoNotTouch 0
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set after [timing_figures after]

set rerouted [touched_nets]
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_physical $inst]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $start_cells] {
  expr {[$block findInst $name] eq "NULL" ? $name : [continue]}
}]

puts "cells_added [llength $added]"
puts "cells_removed [llength $removed]"
puts "cells_resized [llength $resized]"
puts "cells_moved [llength $moved]"
puts "nets_rerouted [llength $rerouted]"

set changes [open $out/eco_changes.txt w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lsort $names] {
    puts $changes "$kind $name"
  }
}
foreach net $rerouted {
  puts $changes "rerouted [$net getName]"
}
close $changes

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
