# ============================================================================
# clock_finish.tcl : slice clock trunk placed and widened
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk buffers clear of the SRAMs
# ----------------------------------------------------------------------------
# M1 to M4 are blocked over the SRAMs and M5 runs north-south, so a trunk
# wire between two buffers on either side of a macro, with both ends
# beside it, goes round the macro. The tree builder does not see this: one
# such wire past a force SRAM was routed 133 um long against 44 um of
# estimate, and made the west half's registers about 30 ps late. Such a
# buffer is moved just above or below the macro, whichever is nearer, if
# that leaves fewer of its own wires going round.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc blocking_macro {boxes x1 y1 x2 y2} {
  set found {}
  foreach y [list $y1 $y2] {
    set hit {}
    foreach box $boxes {
      lassign $box left bottom right top
      if {$right > min($x1, $x2) && $left < max($x1, $x2) && $bottom < $y && $top > $y} {
        set hit $box
      }
    }
    if {$hit eq {}} {
      return {}
    }
    set found $hit
  }
  return $found
}

proc trunk_buffer {inst} {
  if {![string match clkbuf_* [$inst getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Locations of the driver and the loads of a buffer
proc neighbours {inst} {
  set points {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  return $points
}

proc detours {boxes x y points} {
  set count 0
  foreach point $points {
    if {[blocking_macro $boxes $x $y {*}$point] ne {}} {
      incr count
    }
  }
  return $count
}

set clearance [expr {round(1.5 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![trunk_buffer $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set points [neighbours $inst]
  set before [detours $macro_boxes $x $y $points]
  if {$before == 0} {
    continue
  }
  set best_y $y
  set best $before
  foreach point $points {
    set box [blocking_macro $macro_boxes $x $y {*}$point]
    if {$box eq {}} {
      continue
    }
    set above [expr {[lindex $box 3] + $clearance}]
    set below [expr {[lindex $box 1] - $clearance}]
    set target [expr {abs($above - $y) <= abs($y - $below) ? $above : $below}]
    set after [detours $macro_boxes $x $target $points]
    if {$after < $best} {
      set best $after
      set best_y $target
    }
  }
  if {$best_y != $y} {
    $inst setLocation $x $best_y
    incr moved
    utl::info FLW 946 [format "%s moved from %.1f to %.1f um, %d of %d wires round a macro before, %d after" \
      [$inst getName] [expr {$y / double($dbu)}] [expr {$best_y / double($dbu)}] $before [llength $points] $best]
  }
}
if {$moved > 0} {
  detailed_placement
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# Every clock net that drives only tree buffers and gates is trunk. These
# run up to 130 um on M4 and M5, and at twice the width and spacing they
# lose about half their resistance and much of their coupling.
create_ndr -name clock_trunk -width *2 -spacing *2

set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk && $loads > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 947 "$trunk_nets clock trunk nets on the wide rule"

source $::env(CTS_SHARED_FINISH)
