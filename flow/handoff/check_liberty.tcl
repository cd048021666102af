# ============================================================================
# check_liberty.tcl : time one Liberty view inside a wrapper
# ============================================================================

# The view is read alone, every pin is wired to a port of a wrapper, and the
# timer must find a path from an input port into the view's register checks
# and one from the view's clock to an output port.
set view   $::env(HANDOFF_LIB)
set cell   $::env(HANDOFF_CELL)
set work   $::env(HANDOFF_WORK)
set period $::env(HANDOFF_PERIOD)
file mkdir $work

read_liberty $view
set lib_cell [get_lib_cells -quiet */$cell]
if {[llength $lib_cell] != 1} {
  puts "FAIL $view: no single cell $cell"
  exit 1
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# Bus bits are gathered into one port of the wrapper, as wide as the bus
set widths {}
set directions {}
foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
  set pin_name [get_property $lib_pin name]
  set bit -1
  regexp {^(.+)\[([0-9]+)\]$} $pin_name -> pin_name bit
  if {![dict exists $widths $pin_name] || [dict get $widths $pin_name] < $bit} {
    dict set widths $pin_name $bit
  }
  dict set directions $pin_name [get_property $lib_pin direction]
}

set wrapper $work/[file rootname [file tail $view]]_wrapper.v
set text [open $wrapper w]
puts $text "module handoff_wrapper ([join [dict keys $widths] {, }]);"
dict for {port high} $widths {
  set direction [dict get $directions $port]
  if {$direction ni {input output}} {
    puts "FAIL $view: pin $port has direction $direction"
    exit 1
  }
  if {$high >= 0} {
    puts $text "  $direction \[$high:0\] $port;"
  } else {
    puts $text "  $direction $port;"
  }
}
set connections [lmap port [dict keys $widths] {format ".%s(%s)" $port $port}]
puts $text "  $cell u_view ([join $connections {, }]);"
puts $text "endmodule"
close $text

read_verilog $wrapper
link_design handoff_wrapper

# ----------------------------------------------------------------------------
# Clock and port delays
# ----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_input_delay  0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set into_view [find_timing_paths -from $data_inputs -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1]
set out_of_view [find_timing_paths -to [all_outputs] -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1]

report_checks -from $data_inputs -path_delay max -digits 1
report_checks -to [all_outputs] -path_delay max -digits 1

set failed 0
if {[llength $into_view] == 0} {
  puts "FAIL $view: no path from an input port into a register check"
  set failed 1
}
if {[llength $out_of_view] == 0} {
  puts "FAIL $view: no path from the clock to an output port"
  set failed 1
}
if {$failed} {
  exit 1
}

# The worst of each kind
set first [lindex $into_view 0]
set last  [lindex $out_of_view 0]
puts [format "%-24s %s" view [file tail $view]]
puts [format "%-24s %s -> %s" input_path \
        [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]]]
puts [format "%-24s %10.1f" input_setup_ps [expr {$period - [get_property $first slack]}]]
puts [format "%-24s %s -> %s" output_path \
        [get_full_name [get_property $last startpoint]] [get_full_name [get_property $last endpoint]]]
puts [format "%-24s %10.1f" clock_to_output_ps [get_property $last arrival]]

# Pins of the view that no path of either kind reaches, such as inputs
# held by case analysis or never read
set reached {}
foreach path [concat $into_view $out_of_view] {
  dict set reached [get_full_name [get_property $path endpoint]] 1
}
set inputs  [lmap port $data_inputs {get_full_name $port}]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set unchecked {}
foreach port $inputs {
  if {![dict exists $reached u_view/$port]} {
    lappend unchecked $port
  }
}
set untimed {}
foreach port $outputs {
  if {![dict exists $reached $port]} {
    lappend untimed $port
  }
}

puts [format "%-24s %10d of %d" checked_inputs [expr {[llength $inputs] - [llength $unchecked]}] [llength $inputs]]
puts [format "%-24s %10d of %d" timed_outputs [expr {[llength $outputs] - [llength $untimed]}] [llength $outputs]]
puts [format "%-24s %s" unchecked_inputs [join [lsort -dictionary $unchecked] " "]]
puts [format "%-24s %s" untimed_outputs [join [lsort -dictionary $untimed] " "]]
puts "PASS $view"
