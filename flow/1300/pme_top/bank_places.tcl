# ============================================================================
# bank_places.tcl : broadcast banks moved to their slices' pins
# ============================================================================

# Left to the placer, the banks of the east slices followed the x select
# into the west of the central channel, and their fields then crossed some
# 340 um of channel to the slice pins (400 ps at SS) inside the bank's
# cycle. Each bank register is moved onto the channel side of the slice
# pins that it drives, before the scan stitch, and detailed placement
# legalizes it there. The wire from the central channel register then lies
# in the cycle ahead of the bank, which carries nothing else. Regions were
# not used: in the 12 um channel they fenced off the tracks' repeaters, and
# the density read from the east slices missed by 103 ps.
#
# Synthesis merges the registers of two banks that load the same field, so
# a register may drive the pins of both slices of a column, which face
# each other across the channel. It then goes to the channel's middle.

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set inset [expr {round(1.5 * $dbu)}]

set slice_boxes {}
for {set slice 0} {$slice < 4} {incr slice} {
  dict set slice_boxes u_slice$slice [[$block findInst u_slice$slice] getBBox]
}
set channel_middle [expr {([[dict get $slice_boxes u_slice0] yMax] + [[dict get $slice_boxes u_slice2] yMin]) / 2}]

# Slice pins behind a register's outputs, through inverters and buffers,
# which are listed in ::between
proc slice_pins_of {instance slice_boxes} {
  set found {}
  set ::between {}
  set nets {}
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $slice_boxes [$load getName]]} {
          lappend found $iterm
        } elseif {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          lappend ::between $load
          foreach pin [$load getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set moved 0
set shared 0
set unplaced 0
foreach instance [$block getInsts] {
  if {![regexp {^u_broadcast\.g_slice\\?\[\d\\?\]\.} [$instance getName]]} {
    continue
  }
  set pins [slice_pins_of $instance $slice_boxes]
  if {![llength $pins]} {
    puts "Bank register [$instance getName] drives no slice pin and stays"
    incr unplaced
    continue
  }
  set x_sum 0
  set slices {}
  foreach pin $pins {
    set x_sum [expr {$x_sum + [[$pin getBBox] xCenter]}]
    dict set slices [[$pin getInst] getName] 1
  }
  set master [$instance getMaster]
  set x [expr {$x_sum / [llength $pins] - [$master getWidth] / 2}]
  if {[dict size $slices] > 1} {
    set y [expr {$channel_middle - [$master getHeight] / 2}]
    incr shared
  } else {
    set slice_box [dict get $slice_boxes [lindex [dict keys $slices] 0]]
    if {[$slice_box yMax] <= $channel_middle} {
      set y [expr {[$slice_box yMax] + $inset}]
    } else {
      set y [expr {[$slice_box yMin] - $inset - [$master getHeight]}]
    }
  }
  # The gates between the register and the pins go with it, or the
  # crossing runs out to them and back
  foreach cell [concat [list $instance] $::between] {
    $cell setLocation $x $y
  }
  incr moved
}
puts "Broadcast banks: $moved registers moved to their slice pins, $shared of them shared by two slices, $unplaced left in place"

source $::env(PROJECT_ROOT)/flow/global_place_finish.tcl
