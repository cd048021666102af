# ============================================================================
# macros.tcl : bank SRAMs of the slice along the south edge
# ============================================================================

# The eight SRAMs stand in one row on the core's south edge, away from the
# pin edge. Each bank's force and density macros face one shared pin channel:
# the force macro is mirrored (pins east), the density macro is not (pins
# west). Banks abut back to back, where neither macro has pins, so the only
# rows left beside the macros are the four channels, each wide enough for
# taps.
#
# The row stands SRAM_CORRIDOR um above the core edge. M1 to M4 are blocked
# over the macros and M5 runs north-south only, so without rows below them
# each channel was a pocket open to the north alone. Clock branches and the
# density read mux that joined two channels then ran some 80 um round the
# macros, which global routing showed as 150 ps of clock skew.

source $::env(FLOW_ROOT)/pin_edges.tcl

lassign [core_bounds] core_left core_bottom core_right core_top

set density_width [[[ord::get_db] findMaster fakeram_256x64] getWidth]
set force_width   [[[ord::get_db] findMaster fakeram_256x128] getWidth]
set dbu           [[ord::get_db_tech] getDbUnitsPerMicron]
set density_width [expr {$density_width / double($dbu)}]
set force_width   [expr {$force_width / double($dbu)}]

set channel [expr {($core_right - $core_left - 4 * ($density_width + $force_width)) / 4.0}]
utl::info FLW 920 [format "slice SRAM pin channels %.2f um" $channel]

# Macros by bank, from the instance path g_bank[b]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_(force|density)\.} [$inst getName] -> bank kind]} {
    set macro($kind,$bank) [$inst getName]
  }
}

set y [expr {$core_bottom + $::env(SRAM_CORRIDOR)}]
set x $core_left
for {set bank 0} {$bank < 4} {incr bank} {
  place_macro -macro_name $macro(force,$bank) -location [list $x $y] -orientation MY
  set x [expr {$x + $force_width + $channel}]

  place_macro -macro_name $macro(density,$bank) -location [list $x $y] -orientation R0
  set x [expr {$x + $density_width}]
}
