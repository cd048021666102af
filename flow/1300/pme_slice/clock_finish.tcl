# ============================================================================
# clock_finish.tcl : grade slice post-tree step, hold repaired again
# ============================================================================

source $::env(SLICE_CLOCK_FINISH)

# ----------------------------------------------------------------------------
# Hold on the finished tree
# ----------------------------------------------------------------------------
# The shared step pads hold with BUFx2 and BUFx4 alone, since the level's
# list of cells not to use bars every xp cell, and at FF each gives 10 to
# 16 ps. A port or SRAM input that misses by 30 ps then takes a chain of
# three. Its hold buffers are taken out and hold is repaired again, at the
# same margin, with the HB delay cells freed for this repair alone.
set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}

# remove_buffers with no name would strip every buffer, the tree's too
if {[llength $hold_buffers] > 0} {
  remove_buffers {*}$hold_buffers
}
utl::info FLW 964 "[llength $hold_buffers] hold buffers of the first repair removed"

set delay_cells [get_lib_cells -quiet {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[llength $delay_cells] == 0} {
  utl::error FLW 965 "no HB delay cell in the libraries for the hold repair"
}
unset_dont_use $delay_cells
estimate_parasitics -placement
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
