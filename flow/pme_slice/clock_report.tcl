# ============================================================================
# clock_report.tcl : slice clock arrivals, tree and hold buffer counts
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb [expr {$stage eq "6_final" ? "6_1_fill.sdc" : "$stage.sdc"}]

# Parasitics first, so that the SDC picks the reference pin of its port
# delays on the stage's own clock arrivals
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_DIR)/${stage}_clock.spef
  read_spef $::env(REPORT_DIR)/${stage}_clock.spef
} else {
  estimate_parasitics -$::env(REPORT_PARASITICS)
}

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(ACCUMULATE_RESERVE)]} {
  unset_clock_uncertainty -setup [get_pins {g_bank*lower_sum_q*/CLK g_bank*pending_q*/CLK}]
}
puts [format "wns_ps %.1f" [worst_slack -max -corner slow]]
puts [format "hold_fast_ps %.1f" [worst_slack -min -corner fast]]

set block [ord::get_db_block]

proc arrival {pin corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  return [get_property [get_pins $pin] $property]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Register and SRAM clock arrivals
# ----------------------------------------------------------------------------
# Each macro's clock pin must be driven by its own gate alone
proc sram_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  utl::error FLW 948 "[$macro getName] clock pin is not driven by its own gate alone"
}

set registers {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

foreach corner {slow fast} {
  set arrivals [lmap inst $registers {arrival [$inst getName]/CLK $corner}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "register_mean_%s_ps %.1f" $corner $mean]
  puts [format "register_min_%s_ps %.1f" $corner [tcl::mathfunc::min {*}$arrivals]]
  puts [format "register_max_%s_ps %.1f" $corner [tcl::mathfunc::max {*}$arrivals]]

  set offsets {}
  foreach macro $macros {
    set gate [sram_gate $macro]
    set offset [expr {[arrival [$macro getName]/clk $corner] - $mean}]
    lappend offsets $offset
    puts [format "sram %-44s %s gate %+.1f pin %+.1f" [$macro getName] $corner \
      [expr {[arrival [$gate getName]/CLK $corner] - $mean}] $offset]
  }
  puts [format "sram_offset_min_%s_ps %.1f" $corner [tcl::mathfunc::min {*}$offsets]]
  puts [format "sram_offset_max_%s_ps %.1f" $corner [tcl::mathfunc::max {*}$offsets]]
}

# ----------------------------------------------------------------------------
# SRAM gates and SRAM pins
# ----------------------------------------------------------------------------
proc worst {pins property} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin $property}]]
}

set enables {}
set sram_inputs {}
set gate_outputs {}
foreach macro $macros {
  set gate [sram_gate $macro]
  lappend enables [get_pins [$gate getName]/ENA]
  lappend gate_outputs [get_pins [$macro getName]/clk]
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend sram_inputs [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts [format "sram_gate_enable_setup_ps %.1f" [worst $enables slack_max]]
puts [format "sram_gate_enable_hold_ps %.1f" [worst $enables slack_min]]
puts [format "sram_input_setup_ps %.1f" [worst $sram_inputs slack_max]]
puts [format "sram_input_hold_ps %.1f" [worst $sram_inputs slack_min]]
foreach {name pattern} {accumulate_pending_ps g_bank*pending_q*/D accumulate_lower_ps g_bank*lower_sum_q*/D} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] > 0} {
    puts [format "%s %.1f" $name [worst $pins slack_max]]
  }
}
report_check_types -max_slew -max_capacitance -violators
foreach pin $gate_outputs {
  puts [format "sram_clock_slew %-44s slow %.1f fast %.1f" [get_full_name $pin] \
    [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]]
}

# ----------------------------------------------------------------------------
# Tree depth and cells
# ----------------------------------------------------------------------------
# Levels count buffers and gates from the port to a register clock pin
set level 0
set depth 0
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend next $out
        }
      } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        set depth [expr {max($depth, $level)}]
      }
    }
  }
  set frontier $next
  incr level
}
puts "tree_levels $depth"

set clock_buffers 0
set gates 0
set trunk_rule 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]] && [regexp {^BUF} $master]} {
    incr clock_buffers
  } elseif {[regexp {^ICG} $master]} {
    incr gates
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr trunk_rule
  }
}
puts "clock_buffers $clock_buffers"
puts "clock_gates $gates"
puts "clock_nets_on_rule $trunk_rule"

# ----------------------------------------------------------------------------
# Hold buffers by the pin they end at
# ----------------------------------------------------------------------------
# A chain of hold buffers is followed to the first pin that is not another
# hold buffer: an SRAM input, a register's scan input (SI), scan enable
# (SE) or data input, or other logic and ports.
set classes {sram 0 scan_in 0 scan_enable 0 data 0 other 0}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_buffers
  set class other
  set current $inst
  while {$current ne ""} {
    set net [output_net $current]
    set current ""
    if {$net eq "NULL"} {
      break
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set current $load
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$load getMaster] isBlock]} {
        set class sram
      } elseif {[regexp {^SDFH} [[$load getMaster] getName]] && $pin in {SI SE D}} {
        set class [dict get {SI scan_in SE scan_enable D data} $pin]
      }
    }
  }
  dict incr classes $class
}
puts "hold_buffers $hold_buffers"
dict for {class count} $classes {
  puts "hold_buffers_$class $count"
}
