# ============================================================================
# pins_middle.tcl : slice pin trial, clock at the middle
# ============================================================================

# Every signal pin faces the central channel on M5. The clock sits at the
# middle of the edge beside the reset, so that the tree's far corner lies
# half a slice nearer its root than with the clock at the east end. The top
# carries the clock out to it on its own trunk, whose delay per micron is
# about half the slice tree's. The reset reaches the enable of every clock
# gate, and the gates sit well ahead of their registers in the tree. The
# broadcast, the density path and test lie west of the middle, the force
# writes and partial forces east.

source $::env(FLOW_ROOT)/pin_edges.tcl

lassign [core_bounds] core_left core_bottom core_right core_top

set middle [expr {($core_left + $core_right) / 2.0}]
set gap    2.0

place_pin_groups north M5 [expr {$middle - 1.2}] [expr {$middle - 0.6}] {{clk}}
place_pin_groups north M5 [expr {$middle + 0.6}] [expr {$middle + 1.2}] {{rst_n}}

place_pin_groups north M5 $core_left [expr {$middle - $gap}] {
  {ctl_gather bc_valid bc_mass* bc_xhi* bc_wx* bc_iy* bc_wy* bc_iz* bc_wz*}
  {clr_valid clr_addr* dr_valid dr_bank* dr_addr* dr_rvalid dr_rdata*}
  {scan_en scan_in*}
} $gap

place_pin_groups north M5 [expr {$middle + $gap}] [expr {$core_right - $gap}] {
  {busy scan_out*}
  {fw_valid fw_bank* fw_addr* fw_data*}
  {part_valid part_force*}
} $gap
