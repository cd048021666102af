# ============================================================================
# front_pdn.tcl : front end power grid, wide M5 straps
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# The M5 straps are the block's supply pins, and they carry the whole front
# end's current along the column to the top's via stacks. They are 0.408 um
# wide, the widest step of the M5 width table under the 0.48 um limit, which
# also gives the top's stacks five cuts across in place of one.
set strap_width   0.408
set strap_spacing 0.072
set strap_pitch   4.32

define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The first strap is centred 0.936 um into the core, so that every pair keeps
# the centre it had with 0.12 um straps and only its outer edges move.
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 0.936

add_pdn_connect -grid core -layers {M1 M2}

# Two cuts a rail, as under the narrower straps. A stack the width of the
# strap would close some ten M3 tracks under every strap.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The core's M5 straps run on over each row buffer and drop onto its M4
# supply pins, as a grid of the macro's own would end at its halo.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}

# Two cuts a pin, as under the narrower straps. Without a limit the via
# takes the pin's full 96 nm height on M4, an even multiple of the M4 width,
# which the M4 width rules forbid.
add_pdn_connect -grid sram -layers {M4 M5} -max_columns 2
