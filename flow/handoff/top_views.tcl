# ============================================================================
# top_views.tcl : LEF, SPEF and one corner's Liberty of the top
# ============================================================================

# Run once a corner, for the reason the partitions' views are: with several
# corners loaded, every view would take the slow clock-to-output.
source [file join [file dirname [info script]] libraries.tcl]

set name   $::env(HANDOFF_NAME)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Routed top with its partitions' views of the corner
# ----------------------------------------------------------------------------
# The SRAMs are read for the derate lines of the written constraints
read_corner_libraries $corner 1 $::env(HANDOFF_VIEWS)
read_db $::env(HANDOFF_DB)
extract_routed $out/${name}_${corner}.spef

# The constraints are the written functional ones less their driving
# cells, which the model would add into every arc
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_TIMING_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${name}_${corner} $out/${name}_${corner}.lib

# Clock arrival at each partition's clock pin, early and late
set partitions {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend partitions [$instance getName]
  }
}
set clock_file [open $out/${name}_${corner}_clock.txt w]
puts $clock_file [format "%-10s %10s %10s" instance early_ps late_ps]
foreach partition [lsort $partitions] {
  set pin [get_pins $partition/clk]
  puts $clock_file [format "%-10s %10.1f %10.1f" $partition \
                      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $clock_file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/${name}.lef
  write_verilog $out/work/${name}_top.v
}
