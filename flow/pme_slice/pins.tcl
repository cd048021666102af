# ============================================================================
# pins.tcl : slice ports on the north edge, by interface
# ============================================================================

# Every signal pin faces the central channel on M5. The clock sits at the
# east end of the edge, so that the four slices' clock pins meet where their
# corners touch in the top. The reset sits at the middle, as it reaches the
# enable of every clock gate, and the gates sit well ahead of their
# registers in the tree. The broadcast, the density path and test lie west
# of it, the force writes and partial forces east.

source $::env(FLOW_ROOT)/pin_edges.tcl

lassign [core_bounds] core_left core_bottom core_right core_top

set middle [expr {($core_left + $core_right) / 2.0}]
set gap    2.0

place_pin_groups north M5 [expr {$core_right - 0.6}] $core_right {{clk}}
place_pin_groups north M5 [expr {$middle - 0.3}] [expr {$middle + 0.3}] {{rst_n}}

place_pin_groups north M5 $core_left [expr {$middle - $gap}] {
  {ctl_gather bc_valid bc_mass* bc_xhi* bc_wx* bc_iy* bc_wy* bc_iz* bc_wz*}
  {clr_valid clr_addr* dr_valid dr_bank* dr_addr* dr_rvalid dr_rdata*}
  {scan_en scan_in*}
} $gap

place_pin_groups north M5 [expr {$middle + $gap}] [expr {$core_right - 0.6 - $gap}] {
  {busy scan_out*}
  {fw_valid fw_bank* fw_addr* fw_data*}
  {part_valid part_force*}
} $gap
