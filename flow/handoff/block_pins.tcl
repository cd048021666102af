# ============================================================================
# block_pins.tcl : outline and pin shapes of a block master
# ============================================================================

# The master comes from a layout database, or from a LEF read on the
# technology, so that both are listed alike and can be compared
if {[info exists ::env(HANDOFF_DB)]} {
  read_db $::env(HANDOFF_DB)
} else {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  read_lef $::env(HANDOFF_LEF)
}

set master [[ord::get_db] findMaster $::env(HANDOFF_MASTER)]
if {$master eq "NULL"} {
  puts "FAIL no master $::env(HANDOFF_MASTER)"
  exit 1
}

set lines [list [format "size %d %d" [$master getWidth] [$master getHeight]]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lines [format "%s %s %s %d %d %d %d" [$mterm getName] [$mterm getIoType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set listing [open $::env(HANDOFF_PINS) w]
puts $listing [join [lsort $lines] \n]
close $listing
puts "wrote [llength $lines] lines of $::env(HANDOFF_MASTER) to $::env(HANDOFF_PINS)"
