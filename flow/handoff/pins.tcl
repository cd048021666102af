# ============================================================================
# pins.tcl : pin map of a routed level by die edge
# ============================================================================

read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Every signal pin, on the edge it touches
# ----------------------------------------------------------------------------
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts "FAIL $name: no pin shape"
    exit 1
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  set gaps [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {[dict get $gaps $edge] != 0} {
    puts "FAIL $name: pin shape off the die edge"
    exit 1
  }
  set along [expr {$edge in {north south} ? $x : $y}]

  regsub {\[[0-9]+\]$} $name {} group
  set key [list $group $edge $layer]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] bits low high direction
    dict set groups $key [list [incr bits] [expr {min($low, $along)}] [expr {max($high, $along)}] $direction]
  } else {
    dict set groups $key [list 1 $along $along [string tolower [$bterm getIoType]]]
  }
}

# ----------------------------------------------------------------------------
# Groups by edge, then by position along it
# ----------------------------------------------------------------------------
set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
set report [open $::env(HANDOFF_PINS) w]
puts $report [format "%-18s %-6s %-6s %-6s %5s %10s %10s" port edge layer dir bits from_um to_um]
foreach row [lsort -index 1 [lsort -index 4 -real $rows]] {
  lassign $row group edge layer bits low high direction
  puts $report [format "%-18s %-6s %-6s %-6s %5d %10.3f %10.3f" $group $edge $layer $direction $bits $low $high]
}
close $report
puts "wrote $::env(HANDOFF_PINS), [dict size $groups] port groups"
