# ============================================================================
# tapcell.tcl : well taps and end caps, short rows dropped
# ============================================================================

# A row piece under 14 um beside a macro would get no tap, so such pieces
# are dropped and the pin channels carry wires only.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width   $::env(TAP_MIN_ROW_WIDTH)
