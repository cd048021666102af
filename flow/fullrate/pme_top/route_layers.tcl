# ============================================================================
# route_layers.tcl : derivative top's long clock nets held to M6 and M7
# ============================================================================

source $::env(FULLRATE_ROUTE_LAYERS)

# ----------------------------------------------------------------------------
# Upper nets of the top's own tree
# ----------------------------------------------------------------------------
# The tree below the top's tap crosses the die on nets of 100 to 300 um.
# In the first full pass the router took parts of two of them (222 and
# 237 um between pins) down to M4 and M5 beside the central channel's
# repair buffers, and the latest registers of the top came 25 ps later than
# on the same tree routed on M6 and M7 alone. A clock net that drives only
# buffers and clock gates, and spans more than 150 um, is held to M6 and M7
# as the trunk is. Held from 40 um, 49 nets joined the buses on M6 at the
# centre crossing, and the detailed route ended there with 1,025 violations.
set long_span 150.0
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set upper {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0
      || [string match clock_trunk_net_* [$net getName]]} {
    continue
  }
  set loads 0
  set tree 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set pin_box [$iterm getBBox]
    lappend xs [$pin_box xMin] [$pin_box xMax]
    lappend ys [$pin_box yMin] [$pin_box yMax]
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {![regexp {^(BUF|ICG|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set tree 0
      break
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$tree && $loads > 0 && $span > $long_span} {
    lappend upper [$net getName]
  }
}
puts "[llength $upper] clock nets of the top's tree held to M6 and M7"
if {[llength $upper]} {
  set_net_routing -layers M6-M7 [get_nets $upper]
}
