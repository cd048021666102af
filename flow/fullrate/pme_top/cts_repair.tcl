# ============================================================================
# cts_repair.tcl : derivative top's post-tree step, slews mended last
# ============================================================================

# ----------------------------------------------------------------------------
# Reset input kept as placed
# ----------------------------------------------------------------------------
# The repair also buffers nets ahead of set and reset pins against
# neighbours that switch, which no limit asks for. With the bounded tree and
# the ports' scan order it strung seven buffers side by side on rst_n ahead
# of the synchronizer, each driving the next, and the reset entry check
# read 494.1 ps against 400 ps. The nets from rst_n through the buffers
# that placement left to the synchronizer's clear pins are therefore kept
# from every later repair. Their slews stay far within the limit.
proc reset_input_nets {} {
  set nets {}
  set front [get_nets -of_objects [get_ports rst_n]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {![string match BUF* [get_property $cell ref_name]]} {
          continue
        }
        foreach out [get_pins -of_objects $cell -filter "direction==output"] {
          lappend next [get_nets -of_objects $out]
        }
      }
    }
    set front $next
  }
  return $nets
}
set reset_nets [reset_input_nets]
puts "Reset input nets kept: [lmap net $reset_nets {get_full_name $net}]"
set_dont_touch $reset_nets

source $::env(FULLRATE_CTS_REPAIR)

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The grade's second round of repair, after its port registers move, leaves
# the slews as they fall. On the derivative's wider die a BUFx3 of that
# round drove scan_en across the broadcast banks of slice 0, and sign-off
# read 338 ps at SS against 320 ps on 52 pins once routed. The slews are
# repaired again with scan_en free and half of the limit in hand, as in the
# release's step.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 50
read_sdc $::env(TOP_SDC)

# ----------------------------------------------------------------------------
# Large tree cells beside the straps
# ----------------------------------------------------------------------------
# A row's rails reach the grid only through the M5 straps that cross it. In
# the channels beside the partitions a row segment may be crossed by one
# strap alone, and the cells beyond the outermost strap of a segment draw
# their current along the thin rails from one side. The rows of the west
# channel are crossed by one pair of straps alone. With the bounded tree
# three BUFx12f leaf buffers of the tap's net stood side by side on one
# rail there, beside a trunk inverter, up to 4 um beyond that pair, and
# sign-off read 1.63% of static drop on VSS at the outermost of them
# against the top's 1.5%. The tree's large drivers switch on every edge of the clock, so each
# one on a row segment beyond the span of its straps is moved to the
# nearest free place within 1.5 um of them, in its own row or one of the
# six on either side, and held there while the other cells are legalized.
proc tree_cells_to_straps {reach_um masters} {
  set block [ord::get_db_block]
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $units)}]

  # Vertical M5 boxes of each supply, as {centre ymin ymax}
  set straps [dict create]
  foreach supply {VDD VSS} {
    dict set straps $supply {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$box yMax] - [$box yMin] <= [$box xMax] - [$box xMin]} {
          continue
        }
        dict lappend straps $supply [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }

  # Rows by their lower edge, and what no placement moves on them
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] \
                                         [[$row getSite] getWidth]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach y $row_ys {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] ni $masters} {
      continue
    }
    set tree 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        set tree 1
      }
    }
    if {!$tree} {
      continue
    }
    set box   [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y     [$box yMin]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set segment {}
    foreach candidate [dict get $rows $y] {
      if {[lindex $candidate 0] <= [$box xMin] && [$box xMax] <= [lindex $candidate 1]} {
        set segment $candidate
      }
    }
    if {$segment eq ""} {
      continue
    }
    lassign $segment x0 x1 y1
    # The span that both supplies feed from two sides, widened by the reach
    set low  $x0
    set high $x1
    set fed 1
    foreach supply {VDD VSS} {
      set crossing {}
      foreach strap [dict get $straps $supply] {
        lassign $strap xc ylo yhi
        if {$xc >= $x0 && $xc <= $x1 && $ylo <= $y && $yhi >= $y1} {
          lappend crossing $xc
        }
      }
      if {[llength $crossing] == 0} {
        set fed 0
        break
      }
      set low  [expr {max($low,  [tcl::mathfunc::min {*}$crossing] - $reach)}]
      set high [expr {min($high, [tcl::mathfunc::max {*}$crossing] + $reach)}]
    }
    if {!$fed || $high - $low < $width || ($centre >= $low && $centre <= $high)} {
      continue
    }
    # Nearest free place within the span, in this row or the next ones
    set goal [expr {$centre < $low ? $low : $high}]
    set best {}
    foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set index [expr {[lsearch -exact -integer $row_ys $y] + $dy}]
      if {$index < 0 || $index >= [llength $row_ys]} {
        continue
      }
      set ry [lindex $row_ys $index]
      foreach candidate [dict get $rows $ry] {
        lassign $candidate cx0 cx1 cy1 orient site
        if {$cx0 > $low || $cx1 < $high} {
          continue
        }
        set first [expr {$cx0 + (($low - $cx0 + $site - 1) / $site) * $site}]
        set last  [expr {$cx0 + (($high - $width - $cx0) / $site) * $site}]
        for {set x $first} {$x <= $last} {incr x $site} {
          set free 1
          foreach span [expr {[dict exists $taken $ry] ? [dict get $taken $ry] : {}}] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {!$free} {
            continue
          }
          set cost [expr {abs($x + $width / 2 - $goal) + abs($ry - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $ry $orient]
          }
        }
      }
    }
    if {$best eq ""} {
      puts "Tree cell [$inst getName] has no free place beside a strap"
      continue
    }
    lassign $best cost x ry orient
    $inst setOrient $orient
    $inst setLocation $x $ry
    $inst setPlacementStatus FIRM
    # Kept apart: the rows above and below share its rails
    set box [$inst getBBox]
    dict lappend taken $ry [list [$box xMin] [$box xMax]]
    lappend moved $inst
    puts [format "Tree cell %s moved %.2f um to (%.2f, %.2f)" [$inst getName] \
            [expr {double(abs($x + $width / 2 - $centre) + abs($ry - $y)) / $units}] \
            [expr {double($x) / $units}] [expr {double($ry) / $units}]]
  }
  return $moved
}

set strap_cells [tree_cells_to_straps 1.5 {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
                                          BUFx24_ASAP7_75t_SL INVx13_ASAP7_75t_SL}]
puts "Tree cells moved beside a strap: [llength $strap_cells]"

detailed_placement
foreach inst $strap_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
