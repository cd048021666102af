# ============================================================================
# macros.tcl : row buffers stacked at the front end's north end
# ============================================================================

# The three row buffers stand flush with the west core edge, buffer 0 on
# top near the north edge. They are mirrored, so their pins face east. The
# column beside them is too narrow for rows, so full rows are left between
# the buffers (ROW_BUFFER_GAP). Stacked without them, every buffer's data
# had to pass that column, and global routing overflowed at its foot.

source $::env(FLOW_ROOT)/pin_edges.tcl

lassign [core_bounds] core_left core_bottom core_right core_top

set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set gap    $::env(ROW_BUFFER_GAP)

# Each buffer's clock pin is at its north end, and the column beside the
# stack is too narrow for rows. With buffer 0 flush against the north edge
# its clock gate was legalized into the gap below it, 43 um from the pin.
# ROW_BUFFER_TOP_GAP leaves rows above the stack, so that buffer 0's gate
# stands beside its pin as the others' do.
set top    [expr {$core_top - $::env(ROW_BUFFER_TOP_GAP)}]

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {g_buffer\\?\[(\d)\\?\]\.u_row_buffer\.} [$inst getName] -> index]} {
    set y [expr {$top - ($index + 1) * $height - $index * $gap}]
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  }
}
