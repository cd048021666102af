# ============================================================================
# report_placed.tcl : placed DEF and slow-corner figures
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

write_def $::env(PLACED_DEF)

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
puts [format "wns_ps %.1f" $wns]
puts [format "tns_ps %.1f" $tns]

report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt  0
set scan_flops 0
set other_vt_flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    if {![string match *_L [$master getName]]} {
      incr other_vt_flops
    }
  }
}
# ----------------------------------------------------------------------------
# Scan enable tree and clock gates
# ----------------------------------------------------------------------------
proc repeater_tree {net} {
  set sinks 0
  set repeaters 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr repeaters
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [repeater_tree [$output getNet]] below_sinks below_repeaters
          incr sinks $below_sinks
          incr repeaters $below_repeaters
        }
      }
    } else {
      incr sinks
    }
  }
  return [list $sinks $repeaters]
}

lassign [repeater_tree [[$block findBTerm scan_en] getNet]] scan_en_sinks scan_en_repeaters
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clock_gates
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "cells %d" $cells]
puts [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts [format "scan_flops %d" $scan_flops]
puts [format "scan_flops_not_lvt %d" $other_vt_flops]
puts [format "scan_en_sinks %d" $scan_en_sinks]
puts [format "scan_en_repeaters %d" $scan_en_repeaters]
puts [format "clock_gates %d" $clock_gates]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "macro_area_um2 %.1f" $macro_area]
puts [format "util_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
