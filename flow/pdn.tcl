# ============================================================================
# pdn.tcl : partition power grid, M1/M2 rails and M5 straps
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# M5 is the top layer of a partition, so its straps are the block's supply
# pins for the top's grid to land on. A strap pair every 4.32 um (16 rows)
# keeps every cell within 2.16 um of rail from a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' supply pins run east-west on M4. The core's M5 straps run on
# over each macro and drop onto those pins. Straps of a grid of the macro's
# own would end at its halo, with nothing above M5 to join them to the rest.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}

add_pdn_connect -grid sram -layers {M4 M5}
