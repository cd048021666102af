# ============================================================================
# pdn.tcl : M8 and M9 mesh over the partitions and channels
# ============================================================================

set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M8 placement
# ----------------------------------------------------------------------------
# M8 runs east to west. The top's cells reach it only through the short M5
# straps of the horizontal channels, so one VDD and VSS pair is centred on
# the south edge channel, one on the central channel and one on the north
# edge channel, and the pitch divides the distance between them.
#
# A crossing of a slice's 0.12 um M5 strap holds a stack of only two cuts,
# so the slices' current needs many crossings. The straps are held below
# 1 um, where the spacing falls from 1.0 to 0.5 um, and the pitch to about
# 3 um.
set strap_width    0.96
set strap_spacing  0.5
set m8_target      3.0
set south_row      [[$block findInst u_slice0] getBBox]
set north_row      [[$block findInst u_slice2] getBBox]
set south_center   [expr {0.5 * ([$die yMin] + [$south_row yMin]) / $units}]
set central_center [expr {0.5 * ([$south_row yMax] + [$north_row yMin]) / $units}]
set m8_steps       [expr {max(1, round(($central_center - $south_center) / $m8_target))}]
set m8_pitch       [expr {($central_center - $south_center) / $m8_steps}]
set m8_offset      [expr {$south_center - $strap_width - 0.5 * $strap_spacing}]

# ----------------------------------------------------------------------------
# Grid of the channels
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing \
  -pitch [format %.3f $m8_pitch] -offset [format %.3f $m8_offset]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4

# Default cut pitches on V6 and V8 break the deck's cut spacing. A full
# array from M5 to an M8 strap leaves M6 pads taller than the 640 nm that
# M6 allows, so the stacks are held to two rows.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition shows its supply as M5 straps, which M8 crosses.
set halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"

define_pdn_grid -name slices -macro -cells {pme_slice} -voltage_domains {CORE} -halo $halo
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2

# The front end's straps are 0.408 um wide and carry its whole current, so
# their stacks take eight rows. They keep one column, since stacks of five
# columns broke V6.M7.AUX.2 at their inner columns on a clip of the deck.
define_pdn_grid -name front -macro -cells {pme_front} -voltage_domains {CORE} -halo $halo
add_pdn_connect -grid front -layers {M5 M8} -cut_pitch 0.078 -max_rows 8 -max_columns 1
