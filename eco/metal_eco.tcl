# ============================================================================
# metal_eco.tcl : saturating event counters from the top's spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_start.odb metal_start.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set out   $::env(METAL_REPORT_DIR)

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Sorted pins of every signal net
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_pins [net_pins]

# ----------------------------------------------------------------------------
# Counter flops and the increment cone
# ----------------------------------------------------------------------------
# Ends of the combinational fan-out of an input pin: register pins, and
# "port" for a top-level output
proc cone_ends {iterm} {
  set ends {}
  set seen [dict create]
  set queue [list [$iterm getInst]]
  while {[llength $queue] > 0} {
    set inst  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach net [output_nets $inst] {
      if {[llength [$net getBTerms]] > 0} {
        dict set ends port 1
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_sequential $next]} {
          dict set ends [pin_name $load] 1
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $ends]
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

# Loads of the event register's nets, through inverters and buffers. Each
# net is kept with its polarity, 1 where it carries the event itself. A load
# moves when every end of its cone is a data pin of the counter's flops.
proc event_loads {register flops} {
  set data_pins [dict create]
  foreach flop $flops {
    dict set data_pins "[$flop getName]/D" 1
  }
  set output [[$register findITerm QN] getNet]
  set nets  [list [list $output 0]]
  set moved {}
  set kept  {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net polarity
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {![is_sequential $inst] && [is_repeater $inst]} {
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend nets [list [lindex [output_nets $inst] 0] [expr {$polarity ^ $flip}]]
        continue
      }
      if {[is_sequential $inst]} {
        set ends [list [pin_name $load]]
      } else {
        set ends [cone_ends $load]
      }
      set inside [llength $ends]
      foreach end $ends {
        if {![dict exists $data_pins $end]} {
          set inside 0
        }
      }
      if {$inside && ![is_sequential $inst]} {
        lappend moved [list $load $polarity]
      } else {
        lappend kept [list $load $polarity [llength $ends]]
      }
    }
  }
  return [list $nets $moved $kept]
}

set counters {
  particles ev_particle_q
  clipped   ev_clipped_q
  outside   ev_outside_q
}

set plan [dict create]
foreach {counter event} $counters {
  set flops {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [$block findInst "u_control.${counter}\\\[$bit\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
      error "metal: no flop for u_control.${counter}\[$bit\]"
    }
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      error "metal: [$flop getName] is not a scan flop with QN"
    }
    lappend flops $flop
  }
  set register [$block findInst "u_control.${event}\$_DFF_P_"]
  if {$register eq "NULL"} {
    error "metal: no register for u_control.$event"
  }
  lassign [event_loads $register $flops] nets moved kept
  if {[llength $moved] == 0} {
    error "metal: no load of u_control.$event reaches only the $counter flops"
  }

  utl::report "metal: $counter, event register [$register getName]"
  foreach entry $nets {
    lassign $entry net polarity
    utl::report [format "metal:   net %-12s %s" [$net getName] [expr {$polarity ? "event" : "complement"}]]
  }
  foreach entry $moved {
    lassign $entry load polarity
    utl::report [format "metal:   move %-40s %-11s %s" [pin_name $load] [[[$load getInst] getMaster] getName] \
      [expr {$polarity ? "event" : "complement"}]]
  }
  foreach entry $kept {
    lassign $entry load polarity ends
    utl::report [format "metal:   keep %-40s %-11s %s, %d ends" [pin_name $load] [[[$load getInst] getMaster] getName] \
      [expr {$polarity ? "event" : "complement"}] $ends]
  }

  dict set plan $counter [dict create event $event register $register flops $flops \
    moved $moved complement [lindex $nets 0 0]]
}

# ----------------------------------------------------------------------------
# Spare cells of the port clusters
# ----------------------------------------------------------------------------
set port_clusters {}
set handle [open $::env(METAL_SPARE_TABLE)]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line ,] cluster kind
  if {$kind eq "port"} {
    lappend port_clusters $cluster
  }
}
close $handle
if {[llength $port_clusters] == 0} {
  error "metal: no port cluster in $::env(METAL_SPARE_TABLE)"
}

# A spare is free while every input is on its cluster's tie and its output
# drives nothing
proc tie_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
  }
  return ""
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    } elseif {[tie_net $iterm] eq ""} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([A-Za-z0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind number]} {
    continue
  }
  if {$cluster ni $port_clusters || $kind eq "tie" || ![is_free $inst]} {
    continue
  }
  # The port clusters' own AO22 is the SLVT one, number 1
  if {$kind eq "ao22" && $number ne "1"} {
    continue
  }
  dict lappend free $kind $inst
}
foreach kind [lsort [dict keys $free]] {
  utl::report "metal: [llength [dict get $free $kind]] free $kind spares in the port clusters"
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    incr x [[$inst getBBox] xCenter]
    incr y [[$inst getBBox] yCenter]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Nearest free spare of a kind, ties by name
proc take_spare {kind point} {
  global free
  lassign $point x y
  set best ""
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    set distance [expr {abs([[$inst getBBox] xCenter] - $x) + abs([[$inst getBBox] yCenter] - $y)}]
    set key [list $distance [$inst getName]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && [string compare [lindex $key 1] [lindex $best 1]] < 0)} {
      set best [list {*}$key $inst]
    }
  }
  if {$best eq ""} {
    error "metal: no free $kind spare left in the port clusters"
  }
  set inst [lindex $best 2]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  return $inst
}

# Selection. The increment cone sits at one end of the counter's column of
# flops, and every level of the new logic lies on the path from the far
# flops to it. The OAI21, which gives the held event's complement, and the
# AO22, which gives the held event, are taken nearest the pins they drive,
# each NAND4 of 16 bits halfway between its flops and those gates, and each
# NOR4 of four bits nearest its flops, from what is left. Counters take
# turns at each step, so that the last one is not left with the far spares.
proc midpoint {first second} {
  return [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
}

foreach {counter event} $counters {
  set moved [dict get $plan $counter moved]
  # The event for the new gates comes from a spare inverter on the event
  # register's output. Taken from the existing inverter ahead of the clock
  # gate's enable, an RVT INVx1, it cost 75 ps there with the two new loads.
  set inverter [take_spare inv [centre [list [dict get $plan $counter register]]]]
  dict set plan $counter event_inverter $inverter
  dict set plan $counter event_source [list output $inverter]
  set gates {}
  foreach polarity {1 0} role {hold hold_complement} kind {ao22 oai21} {
    set loads [lsearch -all -inline -index 1 $moved $polarity]
    if {[llength $loads]} {
      set gate [take_spare $kind [centre [lsort -unique [lmap entry $loads {[lindex $entry 0] getInst}]]]]
      dict set plan $counter $role $gate
      lappend gates $gate
    }
  }
  dict set plan $counter gates $gates
}

foreach half {0 1} {
  foreach {counter event} $counters {
    set members [lrange [dict get $plan $counter flops] [expr {16 * $half}] [expr {16 * $half + 15}]]
    set target  [midpoint [centre $members] [centre [dict get $plan $counter gates]]]
    dict set plan $counter half$half [take_spare nand4 $target]
  }
}

set quads [dict create]
for {set group 0} {$group < 8} {incr group} {
  foreach {counter event} $counters {
    set members [lrange [dict get $plan $counter flops] [expr {4 * $group}] [expr {4 * $group + 3}]]
    dict lappend quads $counter [take_spare nor4 [centre $members]]
  }
}

# The first choice gives each level its own nearest spare, which can send
# the longest path out to a far cluster and back. Spares of a kind are then
# exchanged, with each other and with the free ones, while the longest wire
# from a counter flop through the new gates to the increment cone gets
# shorter.
proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc place_of {inst} {
  return [list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
}

set roles [dict create]
set places [dict create]
foreach {counter event} $counters {
  for {set group 0} {$group < 8} {incr group} {
    dict set roles "$counter group $group" [lindex [dict get $quads $counter] $group]
  }
  dict set roles "$counter half 0" [dict get $plan $counter half0]
  dict set roles "$counter half 1" [dict get $plan $counter half1]
  if {[dict exists $plan $counter hold]} {
    dict set roles "$counter hold" [dict get $plan $counter hold]
  }
  if {[dict exists $plan $counter hold_complement]} {
    dict set roles "$counter complement" [dict get $plan $counter hold_complement]
  }
  dict set plan $counter flop_places [lmap flop [dict get $plan $counter flops] {place_of $flop}]
  foreach polarity {0 1} {
    dict set plan $counter loads$polarity [lmap entry [lsearch -all -inline -index 1 [dict get $plan $counter moved] $polarity] {
      place_of [[lindex $entry 0] getInst]
    }]
  }
}
foreach inst [concat [dict values $roles] {*}[dict values $free]] {
  dict set places $inst [place_of $inst]
}

# Longest and total wire of every flop's path, for one choice of spares.
# Each half's NAND4 feeds both final gates, and each final gate its loads.
proc path_lengths {roles} {
  global counters plan places
  set longest 0
  set total 0
  foreach {counter event} $counters {
    set tails {}
    foreach role {hold complement} polarity {1 0} {
      if {![dict exists $roles "$counter $role"]} {
        continue
      }
      set gate [dict get $places [dict get $roles "$counter $role"]]
      set tail 0
      foreach load [dict get $plan $counter loads$polarity] {
        set tail [expr {max($tail, [distance $gate $load])}]
      }
      lappend tails [list $gate $tail]
    }
    set flops [dict get $plan $counter flop_places]
    for {set bit 0} {$bit < 32} {incr bit} {
      set group [dict get $places [dict get $roles "$counter group [expr {$bit / 4}]"]]
      set half  [dict get $places [dict get $roles "$counter half [expr {$bit / 16}]"]]
      set head  [expr {[distance [lindex $flops $bit] $group] + [distance $group $half]}]
      foreach entry $tails {
        lassign $entry gate tail
        set length [expr {$head + [distance $half $gate] + $tail}]
        set longest [expr {max($longest, $length)}]
        incr total $length
      }
    }
  }
  return [list $longest $total]
}

proc kind_of {inst} {
  regexp {^spare_[A-Za-z0-9]+_([a-z0-9]+)_} [$inst getName] -> kind
  return $kind
}

set cost [path_lengths $roles]
utl::report [format "metal: longest path wire %.1f um by nearest choice" [expr {[lindex $cost 0] / 1000.0}]]
for {set pass 0} {$pass < 20} {incr pass} {
  set improved 0
  foreach role [dict keys $roles] {
    set current [dict get $roles $role]
    set kind [kind_of $current]
    set candidates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [concat [dict get $free $kind] [lmap {other inst} $roles {expr {[kind_of $inst] eq $kind && $inst ne $current ? $inst : [continue]}}]]]
    foreach candidate $candidates {
      set trial $roles
      dict for {other inst} $roles {
        if {$inst eq $candidate} {
          dict set trial $other $current
        }
      }
      dict set trial $role $candidate
      set trial_cost [path_lengths $trial]
      if {[lindex $trial_cost 0] < [lindex $cost 0] ||
          ([lindex $trial_cost 0] == [lindex $cost 0] && [lindex $trial_cost 1] < [lindex $cost 1])} {
        if {[lsearch -exact [dict get $free $kind] $candidate] >= 0} {
          dict set free $kind [concat [lsearch -all -inline -not -exact [dict get $free $kind] $candidate] [list $current]]
        }
        set roles $trial
        set cost $trial_cost
        set current $candidate
        set improved 1
      }
    }
  }
  if {!$improved} {
    break
  }
}
utl::report [format "metal: longest path wire %.1f um after exchanges" [expr {[lindex $cost 0] / 1000.0}]]

foreach {counter event} $counters {
  dict set quads $counter [lmap group {0 1 2 3 4 5 6 7} {dict get $roles "$counter group $group"}]
  dict set plan $counter half0 [dict get $roles "$counter half 0"]
  dict set plan $counter half1 [dict get $roles "$counter half 1"]
  if {[dict exists $roles "$counter hold"]} {
    dict set plan $counter hold [dict get $roles "$counter hold"]
  }
  if {[dict exists $roles "$counter complement"]} {
    dict set plan $counter hold_complement [dict get $roles "$counter complement"]
  }
}

# Connections of each spare, per counter, in the order of the list
set used {}
foreach {counter event} $counters {
  set flops  [dict get $plan $counter flops]
  set groups [dict get $quads $counter]
  for {set group 0} {$group < 8} {incr group} {
    set members [lrange $flops [expr {4 * $group}] [expr {4 * $group + 3}]]
    lappend used [list [lindex $groups $group] $counter "&${counter}\[[expr {4 * $group + 3}]:[expr {4 * $group}]\]" \
      [lmap flop $members {[$flop findITerm QN] getNet}]]
  }
  foreach half {0 1} bits {15:0 31:16} {
    lappend used [list [dict get $plan $counter half$half] $counter "~&${counter}\[$bits\]" \
      [lmap group [lrange $groups [expr {4 * $half}] [expr {4 * $half + 3}]] {list output $group}]]
  }
  if {[dict exists $plan $counter event_inverter]} {
    lappend used [list [dict get $plan $counter event_inverter] $counter $event \
      [list [dict get $plan $counter complement]]]
  }
  set event_net [dict get $plan $counter event_source]
  set halves [list [list output [dict get $plan $counter half0]] [list output [dict get $plan $counter half1]]]
  if {[dict exists $plan $counter hold]} {
    lappend used [list [dict get $plan $counter hold] $counter "$event & ~&$counter" \
      [list $event_net [lindex $halves 0] $event_net [lindex $halves 1]]]
  }
  if {[dict exists $plan $counter hold_complement]} {
    lappend used [list [dict get $plan $counter hold_complement] $counter "~($event & ~&$counter)" \
      [list {*}$halves $event_net]]
  }
}

set table [open $out/spares_used.csv w]
puts $table "instance,cluster,kind,function"
foreach entry $used {
  lassign $entry inst counter function
  regexp {^spare_([A-Za-z0-9]+)_([a-z0-9]+)_} [$inst getName] -> cluster kind
  puts $table "[$inst getName],$cluster,$kind,$function"
}
close $table
utl::report "metal: [llength $used] spares taken, list in $out/spares_used.csv"

# The committed list must name the same spares for the same functions
proc file_text {path} {
  set handle [open $path]
  set text [string trim [read $handle]]
  close $handle
  return $text
}
if {![file exists $::env(METAL_USED)] || [file_text $::env(METAL_USED)] ne [file_text $out/spares_used.csv]} {
  error "metal: the spares taken differ from $::env(METAL_USED), see $out/spares_used.csv"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal: [$inst getName] has no output"
}

# Each used spare drives a net of its own
proc spare_output {inst} {
  global block
  set iterm [output_iterm $inst]
  set name "metal_[$inst getName]"
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Spares and their ties are dont_touch. The hold is lifted for the edit
# and set again after it.
set held_nets {}
foreach entry $used {
  set inst [lindex $entry 0]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}

foreach entry $used {
  lassign $entry inst counter function inputs
  spare_output $inst
}

foreach entry $used {
  lassign $entry inst counter function inputs
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
  if {[llength $pins] != [llength $inputs]} {
    error "metal: [$inst getName] has [llength $pins] inputs, [llength $inputs] planned"
  }
  foreach iterm $pins source $inputs {
    if {[lindex $source 0] eq "output"} {
      set net [spare_output [lindex $source 1]]
    } else {
      set net $source
    }
    $iterm disconnect
    $iterm connect $net
  }
}

# Increment cone onto the held event
foreach {counter event} $counters {
  foreach entry [dict get $plan $counter moved] {
    lassign $entry load polarity
    set net [spare_output [dict get $plan $counter [expr {$polarity ? "hold" : "hold_complement"}]]]
    $load disconnect
    $load connect $net
  }
}

foreach entry $used {
  [lindex $entry 0] setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set final_pins [net_pins]
set touched {}
dict for {name pins} $final_pins {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend touched [$block findNet $name]
  }
}
dict for {name pins} $start_pins {
  if {![dict exists $final_pins $name]} {
    error "metal: net $name was lost"
  }
}
utl::report "metal: [llength $touched] nets changed, list in $out/metal_changes.txt"
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1 \
  -output_drc $out/metal_route_drc.rpt]
detailed_route {*}$route_args

# Markers the router's own check finds on the whole database
proc routing_violations {} {
  global out
  set report $out/metal_route_check.rpt
  file delete -force $report
  detailed_route -check_only -output_drc $report -verbose 0
  if {![file exists $report]} {
    error "metal: the routing check wrote no report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

for {set call 1} {[set left [routing_violations]] > 0 && $call <= 3} {incr call} {
  utl::report "metal: $left routing violations, route call $call"
  detailed_route {*}$route_args
}
puts "route_violations $left"
if {$left > 0} {
  error "metal: $left routing violations left"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Spares only change their connections, so every cell, fill included, must
# stand as it did
set changed {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [cell_state $inst] ne $state} {
    lappend changed $name
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend changed [$inst getName]
  }
}
puts "cells_changed [llength $changed]"
if {[llength $changed] > 0} {
  error "metal: cells changed [lrange $changed 0 9]"
}

# No diode can be added in metal, so a violation stops the stage
set antennas [check_antennas]
puts "antenna_violations $antennas"
if {$antennas > 0} {
  error "metal: $antennas antenna violations on the routed wires"
}

set changes [open $out/metal_changes.txt w]
foreach net $touched {
  puts $changes "changed [$net getName]"
}
foreach entry $used {
  puts $changes "spare [[lindex $entry 0] getName]"
}
close $changes
puts "spares_used [llength $used]"
puts "nets_changed [llength $touched]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/metal_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
