# ============================================================================
# flat_timing.tcl : setup, hold and clock arrival across both levels
# ============================================================================

set corner $::env(FLAT_CORNER)
set mode   $::env(PME_MODE)
set flat   $::env(FLAT_DIR)
set tag    [dict get {slow SS fast FF} $corner]
set kit    $::env(PLATFORM_DIR)

set instances {
  u_slice0 pme_slice
  u_slice1 pme_slice
  u_slice2 pme_slice
  u_slice3 pme_slice
  u_front  pme_front
}

# A missing input fails the check rather than leaving paths untimed
foreach file [list $flat/pme_top.v $flat/pme_slice.v $flat/pme_front.v \
                $flat/pme_top_$corner.spef $flat/pme_slice_$corner.spef $flat/pme_front_$corner.spef] {
  if {![file exists $file]} {
    puts "FAIL flat timing $mode $corner: no $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Cells and the three netlists
# ----------------------------------------------------------------------------
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram_256x128.lef

foreach vt {LVT RVT SLVT} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeram_256x128.lib

read_verilog $flat/pme_slice.v
read_verilog $flat/pme_front.v
read_verilog $flat/pme_top.v
# Hierarchical links keep the partition ports, where the parasitics of
# the levels meet
link_design -hier pme_top

# ----------------------------------------------------------------------------
# Parasitics of every level
# ----------------------------------------------------------------------------
read_spef $flat/pme_top_$corner.spef
foreach {instance level} $instances {
  read_spef -path $instance $flat/${level}_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints of the top, with the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

puts [format "%-24s %10.1f" setup_wns_ps $setup_wns]
puts [format "%-24s %10.1f" setup_tns_ps $setup_tns]
puts [format "%-24s %10.1f" hold_wns_ps $hold_wns]
puts [format "%-24s %10.1f" hold_tns_ps $hold_tns]

report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_checks -path_delay max -group_path_count 30 -format end -digits 1
report_checks -path_delay min -group_path_count 30 -format end -digits 1

# ----------------------------------------------------------------------------
# Clock arrival at every flop and SRAM clock pin
# ----------------------------------------------------------------------------
# One line a sink, for the clock tree check. Clock gates are no sinks. A
# register of the top that a port reaches, or that reaches a port, is
# marked, since it must lie near the mean arrival of the top's registers.
# Scan and reset ports reach every register and are left out. SRAM pins are
# marked, and each sink's slew is the larger of its rising and falling one.
set data_inputs  [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(scan_|rst_n)}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
set port_registers {}
foreach register [concat \
    [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat -only_cells] \
    [get_fanin -to [get_ports $data_outputs] -startpoints_only -flat -only_cells]] {
  dict set port_registers [get_full_name $register] 1
}

set sinks [open $flat/clock_${mode}_$corner.tsv w]
puts $sinks "pin\tlevel\tport\tsram\tarrival_ps\tearly_ps\tslew_ps"
set counted 0
set tabled_sinks {}
set clock_pins [all_registers -edge_triggered -clock_pins]
set sram_pins {}
foreach memory [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $memory -filter "name == clk"]
  lappend clock_pins $pin
  dict set sram_pins [get_full_name $pin] 1
}
foreach pin [lsort -unique $clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set early   [get_property $pin arrival_min_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || $early eq "" || $early eq "INF"} {
    continue
  }
  set name [get_full_name $pin]
  set level pme_top
  foreach {instance partition} $instances {
    if {[string first "$instance/" $name] == 0} {
      set level $instance
    }
  }
  set on_port [dict exists $port_registers [get_full_name [$pin instance]]]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $sinks [format "%s\t%s\t%d\t%d\t%.2f\t%.2f\t%.2f" $name $level $on_port \
    [dict exists $sram_pins $name] $arrival $early $slew]
  dict set tabled_sinks $name 1
  incr counted
}
close $sinks
puts [format "%-24s %10d" clock_sinks $counted]

# ----------------------------------------------------------------------------
# Every pin of the clock network
# ----------------------------------------------------------------------------
# The network is traced from the clk port through the cells that the clock
# passes, not found by net name, so that a buffer the tree builder did not
# name is still measured. Each driver's loads are taken from its wire arcs,
# because the net of a pin lists the partition's port and not the leaf pins
# behind it. A clock gate is passed from CLK to GCLK only. A clock that
# reaches a data pin is written as such and not followed further.
set tree_table $flat/clock_pins_${mode}_$corner.tsv
file delete $tree_table

set sink_pins {}
foreach pin $clock_pins {
  dict set sink_pins [get_full_name $pin] 1
}

proc level_of {name} {
  foreach {instance partition} $::instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return pme_top
}

proc slew_of {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] ||
      $rise in {INF -INF} || $fall in {INF -INF}} {
    return none
  }
  return [format %.2f [expr {max($rise, $fall)}]]
}

set tree_rows {}
set traced_sinks {}
set followed {}
set reached {}
set pending [list [get_ports clk]]
while {[llength $pending] > 0} {
  set driver [lindex $pending end]
  set pending [lreplace $pending end end]
  foreach wire [get_timing_edges -from $driver] {
    set pin [get_property $wire to_pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $reached $name]} {
      continue
    }
    dict set reached $name 1
    set cell [$pin instance]
    set cell_type [get_property $cell ref_name]

    if {[dict exists $sink_pins $name] || [get_property $pin is_register_clock]} {
      lappend tree_rows [list $name $cell_type sink [slew_of $pin]]
      dict set traced_sinks $name 1
      continue
    }
    if {[get_property $cell is_clock_gate]} {
      set kind [expr {[get_property $pin is_clock] ? "gate_in" : "data_in"}]
    } elseif {[get_property $cell is_sequential] || [get_property $cell is_macro] ||
              [get_property $cell is_memory]} {
      set kind data_in
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer_in
    } else {
      set kind logic_in
    }
    lappend tree_rows [list $name $cell_type $kind [slew_of $pin]]
    if {$kind eq "data_in"} {
      continue
    }

    foreach edge [get_timing_edges -from $pin] {
      set output [get_property $edge to_pin]
      set output_name [get_full_name $output]
      if {[get_property $output direction] ne "output" || [dict exists $followed $output_name]} {
        continue
      }
      dict set followed $output_name 1
      lappend tree_rows [list $output_name $cell_type output [slew_of $output]]
      lappend pending $output
    }
  }
}

set tree [open $tree_table w]
puts $tree "pin\tlevel\tcell\tkind\tslew_max_ps"
set kinds {}
foreach row $tree_rows {
  lassign $row name cell_type kind slew
  puts $tree [join [list $name [level_of $name] $cell_type $kind $slew] \t]
  dict incr kinds $kind
}
close $tree
puts [format "%-24s %10d" clock_network_pins [llength $tree_rows]]
dict for {kind count} $kinds {
  puts [format "  %-22s %10d" $kind $count]
}

# A sink of the sink table that the trace missed means part of the tree
# went unmeasured
set failures {}
set unreached {}
foreach name [dict keys $tabled_sinks] {
  if {![dict exists $traced_sinks $name]} {
    lappend unreached $name
  }
}
if {[llength $tree_rows] == 0} {
  lappend failures "no pins traced from the clk port"
}
if {[llength $unreached] > 0} {
  lappend failures "[llength $unreached] clocked sinks not reached from the clk port, first [lrange $unreached 0 3]"
}

if {$setup_wns < 0 || $hold_wns < 0} {
  lappend failures "setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"
}
if {[llength $failures] > 0} {
  puts "FAIL flat timing $mode $corner: [join $failures {; }]"
  exit 1
}
puts "PASS flat timing $mode $corner"
