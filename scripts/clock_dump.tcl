# ============================================================================
# clock_dump.tcl : clock tree cells, nets and sinks as tables
# ============================================================================

set level  $::env(DUMP_LEVEL)
set prefix $::env(DUMP_PREFIX)
set root   $::env(DUMP_ROOT)

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
if {$level eq "pme_top"} {
  foreach partition {pme_slice pme_front} {
    read_liberty $::env(DUMP_VIEWS)/$partition/${partition}_slow.lib
  }
} else {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram_256x128.lib
}
read_db $::env(DUMP_DB)
set ::clock_tree_built 1
set ::env(PME_MODE) func
read_sdc $::env(DUMP_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

# An empty DUMP_SPEF times the placement estimate and keeps it as SPEF
if {$::env(DUMP_SPEF) eq ""} {
  estimate_parasitics -placement -spef_file ${prefix}_estimate.spef
} else {
  read_spef $::env(DUMP_SPEF)
}

# ----------------------------------------------------------------------------
# Tree cells and nets
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc timing {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

set root_net [$block findNet $root]
if {$root_net eq "NULL"} {
  error "clock_dump: no net $root in $::env(DUMP_DB)"
}

set cells [open ${prefix}_cells.tsv w]
set nets  [open ${prefix}_nets.tsv w]
set queue [list $root_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set box   [$net getTermBBox]
  set rule  [$net getNonDefaultRule]
  puts $nets [format "%s\t%.1f\t%d\t%s" [$net getName] [microns [expr {[$box dx] + [$box dy]}]] \
    [llength [$net getITerms]] [expr {$rule eq "NULL" ? "-" : [$rule getName]}]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input  [[$iterm getMTerm] getName]
    if {![regexp {^(BUF|INV|ICG)} $master] || ([string match ICG* $master] && $input ne "CLK")} {
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output $other
      }
    }
    if {$output eq ""} {
      continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    lassign [timing $name/$input] input_arrival input_slew
    lassign [timing $name/[[$output getMTerm] getName]] output_arrival output_slew
    puts $cells [join [list $name $master [format %.2f [microns $x]] [format %.2f [microns $y]] \
      [$net getName] [[$output getNet] getName] $input [[$output getMTerm] getName] \
      $input_arrival $input_slew $output_arrival $output_slew] \t]
    lappend queue [$output getNet]
  }
}
close $cells
close $nets

# ----------------------------------------------------------------------------
# Register and macro clock pins
# ----------------------------------------------------------------------------
set sinks [open ${prefix}_sinks.tsv w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[get_property $cell is_macro] ? "macro" : "register"}]
  lassign [[$block findInst [get_full_name $cell]] getLocation] x y
  puts $sinks [join [list [get_full_name $pin] $kind [format %.2f [microns $x]] [format %.2f [microns $y]] \
    [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise]] \t]
}
close $sinks
