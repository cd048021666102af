# ============================================================================
# cts_prepare.tcl : take the SRAM clock gates off the clock
# ============================================================================

# Every SRAM is clocked through a gate of its own, which drives its clock
# pin alone. The tree builder would give these gates a macro tree of their
# own, clocked well before the registers, so each gate's clock pin is cut
# here and joined to the register tree once it is built.
set ::sram_clock_gates {}
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set gate NULL
  if {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "NULL"} {
    utl::error FLW 943 "[$inst getName] is not clocked through a gate of its own"
  }

  # The macro's clock pin carries 25 fF, which the ICGx1 of the RTL drives
  # with over 200 ps of slew at SS
  $gate swapMaster $gate_master

  # The gate's output stays on the macro pin, out of reach of repair
  $net setSigType CLOCK
  $net setDoNotTouch 1

  set pin [$gate findITerm CLK]
  lappend ::sram_clock_gates [list $inst $gate]
  $pin disconnect
}
utl::info FLW 940 "[llength $::sram_clock_gates] SRAM clock gates taken off the clock"
