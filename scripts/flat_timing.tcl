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
  incr counted
}
close $sinks
puts [format "%-24s %10d" clock_sinks $counted]

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL flat timing $mode $corner: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"
  exit 1
}
puts "PASS flat timing $mode $corner"
