# ============================================================================
# cts_prepare.tcl : take the SRAM clock pins off the clock
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins are cut here and joined to
# the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list $inst [$net getName]]
  $pin disconnect
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock"
