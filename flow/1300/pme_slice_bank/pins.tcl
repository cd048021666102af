# ============================================================================
# pins.tcl : trial bank ports on the north edge
# ============================================================================

# The bank's ports face the slice's registers and lanes to the north, as the
# slice's own ports face the central channel. The clock sits at the east end.

source $::env(FLOW_ROOT)/pin_edges.tcl

lassign [core_bounds] core_left core_bottom core_right core_top

set gap 1.0

place_pin_groups north M5 [expr {$core_right - 0.6}] $core_right {{clk}}

place_pin_groups north M5 $core_left [expr {$core_right - 0.6 - $gap}] {
  {rst_n scan_en gather load start particle_* held_*}
  {lane_deposit lane_gather lane_first lane_last lane_mxy* lane_wcell* lane_cell* lane_product*}
  {clear clear_address* density_read density_address* read_word*}
  {force_write force_address* force_data* busy}
} $gap
