# ============================================================================
# pins.tcl : front end ports, full-rate derivative
# ============================================================================

# The release edges, except that the particle, event and test groups end
# below the foot of the row buffer stack. Beside the stack the only way
# south is the column east of it, which also carries the buffers' own
# buses, the force writes and the potential. Pins of the south groups there
# added their routes to that column and overflowed it at the stack's foot.

source $::env(FLOW_ROOT)/pin_edges.tcl

lassign [core_bounds] core_left core_bottom core_right core_top

set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer       [[ord::get_db] findMaster fakeram_256x64]
set buffer_width [expr {[$buffer getWidth] / double($dbu)}]
set stack_bottom [expr {$core_top - 3 * [$buffer getHeight] / double($dbu) - 2 * $::env(ROW_BUFFER_GAP)}]
set gap          2.0

# Foot of the stack, less its halo
set stack_foot [expr {$core_top - $::env(ROW_BUFFER_TOP_GAP) - 3 * [$buffer getHeight] / double($dbu) \
                      - 2 * $::env(ROW_BUFFER_GAP) - 1.0}]

place_pin_groups west M4 $core_bottom [expr {$stack_bottom - $gap}] {
  {particle_valid particle_ready particle_data*}
}

place_pin_groups north M5 [expr {$core_left + $buffer_width + 1.0}] $core_right {
  {potential_valid potential_ready potential_data*}
} $gap

set middle [expr {($core_bottom + $core_top) / 2.0}]

place_pin_groups east M4 [expr {$middle - 0.3}] [expr {$middle + 0.3}] {{clk}}

place_pin_groups east M4 $core_bottom $stack_foot {
  {pt_valid pt_mass* pt_tag* pt_ix* pt_wx* pt_iy* pt_wy* pt_iz* pt_wz*}
  {ev_particle ev_clipped ev_outside force_credit}
  {rst_n scan_en scan_in* scan_out*}
} $gap

place_pin_groups east M4 [expr {$middle + $gap}] $core_top {
  {ctl_mode* ctl_start ctl_shift* busy grad_done}
  {fw_valid fw_x* fw_y* fw_zp* fw_data*}
} $gap
