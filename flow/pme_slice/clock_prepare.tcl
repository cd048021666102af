# ============================================================================
# clock_prepare.tcl : slice clock gates sized ahead of the tree
# ============================================================================

source $::env(CTS_SHARED_PREPARE)

# ----------------------------------------------------------------------------
# Clock gate drive
# ----------------------------------------------------------------------------
# Each gate of the slice clocks 6 to 222 registers. The ICGx1 of the RTL
# can drive none of these groups alone, so the tree put a buffer level
# below every gate and padded the free branches to match. CLOCK_GATE_CELL
# takes the same clock pin load with twice the drive.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 945 "$gates clock gates sized to $::env(CLOCK_GATE_CELL)"
detailed_placement
