# ============================================================================
# hold_cells.tcl : grade top, SLVT buffers for the repair after routing
# ============================================================================

# The particle inputs have 450 ps outside and no minimum delay, so their
# hold at FF is met with buffers that setup at SS must pay for. An SLVT
# buffer is 1.60 to 1.67 times slower at SS than at FF, an RVT one 1.86 to
# 1.90 times (Liberty, 10 ps slew, 10 fF), so the repair after routing pads
# with SLVT buffers alone. With RVT buffers it left the pin register 12.5 ps
# short of hold at FF with no setup to spare at SS.
set_dont_use [get_lib_cells {*/BUFx*_ASAP7_75t_R */BUFx*_ASAP7_75t_L}]
