# ============================================================================
# macros.tcl : the bank's two SRAMs along the south edge
# ============================================================================

# The macros stand as one bank of the slice: the force macro mirrored (pins
# east) at the west edge, the density macro (pins west) at the east edge,
# and their shared pin channel between them.

source $::env(FLOW_ROOT)/pin_edges.tcl

lassign [core_bounds] core_left core_bottom core_right core_top

set dbu           [[ord::get_db_tech] getDbUnitsPerMicron]
set density_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {u_(force|density)\.} [$inst getName] -> kind]} {
    set macro($kind) [$inst getName]
  }
}

set y [expr {$core_bottom + $::env(SRAM_CORRIDOR)}]

place_macro -macro_name $macro(force) -location [list $core_left $y] -orientation MY
place_macro -macro_name $macro(density) -location [list [expr {$core_right - $density_width}] $y] \
  -orientation R0
