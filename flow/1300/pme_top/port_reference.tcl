# ============================================================================
# port_reference.tcl : port delays at each corner's own mean register
# ============================================================================

# Sign-off times one corner at a time, and each corner's port delays refer
# to the register nearest that corner's mean clock arrival. With both
# corners loaded, the constraints pick one register for both, and the
# repair after routing read the particle inputs' hold 6 ps worse than
# sign-off and left them short. Here the maximum delays refer to the slow
# corner's register and the minimum delays to the fast corner's, which are
# the ones that sign-off's setup and hold take, and the old delays of the
# stage's constraints are dropped before the constraints are read again.
source /opt/signoff/sdc.tcl

set ::nearest {}
dict for {corner pins} [::clock_arrival::sinks clk] {
  set mean [::clock_arrival::mean $pins]
  set best ""
  set best_gap 1.0e9
  dict for {pin time} $pins {
    if {abs($time - $mean) < $best_gap} {
      set best     $pin
      set best_gap [expr {abs($time - $mean)}]
    }
  }
  dict set ::nearest $corner $best
}
if {![dict exists $::nearest slow] || ![dict exists $::nearest fast]} {
  error "port_reference.tcl: no register arrivals at the slow and fast corners"
}
puts "Port delays refer to [get_full_name [dict get $::nearest slow]] for setup and\
[get_full_name [dict get $::nearest fast]] for hold"

unset_input_delay -clock clk [all_inputs]
unset_output_delay -clock clk [all_outputs]

# Flat timing refers the output budgets to the register nearest the mean of
# the whole engine, a slice's register, whose clock path leaves the top's
# tree at the slice's pin. A top register's launch then shares less of the
# clock path with it than with the top's own mean register, and the grade's
# particle_ready read 16 ps less slack flat than here (-2.2 ps from the
# reset register through its AND). The grade's repair therefore holds the
# outputs to ::output_margin ps more than their budget.
if {![info exists ::output_margin]} {
  set ::output_margin 0
}

proc corner_reference {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    if {"-max" in $arguments} {
      lset arguments [expr {$at + 1}] [dict get $::nearest slow]
    } elseif {"-min" in $arguments} {
      lset arguments [expr {$at + 1}] [dict get $::nearest fast]
    }
  }
  set max_at [lsearch -exact $arguments -max]
  if {$command eq "sdc_set_output_delay" && $max_at >= 0 && $::output_margin > 0} {
    set value [lindex $arguments [expr {$max_at + 1}]]
    lset arguments [expr {$max_at + 1}] [expr {$value + $::output_margin}]
  }
  $command {*}$arguments
}
rename set_input_delay  sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  corner_reference sdc_set_input_delay $args
}
proc set_output_delay {args} {
  corner_reference sdc_set_output_delay $args
}

read_sdc $::env(TOP_SDC)

rename set_input_delay  {}
rename set_output_delay {}
rename sdc_set_input_delay  set_input_delay
rename sdc_set_output_delay set_output_delay
