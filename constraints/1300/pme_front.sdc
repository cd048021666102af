# ============================================================================
# pme_front.sdc : front end constraints of the 1.3 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# PME_MODE selects func or shift, and PME_TIMING_VIEW = 1 gives the form
# used to write timing views. Both may be Tcl or environment variables.
set timing_mode func
set timing_view 0
if {[info exists ::env(PME_MODE)]} {
    set timing_mode $::env(PME_MODE)
}
if {[info exists ::PME_MODE]} {
    set timing_mode $::PME_MODE
}
if {[info exists ::env(PME_TIMING_VIEW)]} {
    set timing_view $::env(PME_TIMING_VIEW)
}
if {[info exists ::PME_TIMING_VIEW]} {
    set timing_view $::PME_TIMING_VIEW
}
if {$timing_mode ni {func shift}} {
    error "1300/pme_front.sdc: PME_MODE must be func or shift, not $timing_mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$timing_mode eq "func"} {
    set clock_period 769
} else {
    set clock_period 10000
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the common derate.
set macro_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late  1.10 -cell_delay $macro_cells
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

if {$timing_mode eq "func"} {
    # Hold scan_en low in functional timing, as scan shift has its own mode
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift opens every clock gate and selects scan_in at every scan flop
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing view leaves the drivers out, because the view would count the
# driver into every arc and the top drives its own pins.
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each port delay is the top's share of its path at 769 ps. Synthesis may
# refuse to read the sign-off SDC procedures, and then times the ports from
# the ideal clock given here.
set outside [list -clock clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set particle_budget 450
set control_budget  480
set port_budget     500

# ----------------------------------------------------------------------------
# Reset and control
# ----------------------------------------------------------------------------

# rst_n comes from the top's one reset register, which drives every level
# so that all enter reset on the same edge, and the top's share covers its
# wire across the channels to this pin. The reset also reaches
# the clock gates' enables, which the tree clocks well ahead of the
# registers, and that path needs the larger inside share.
set reset_budget 300
set reset_input [get_ports rst_n]
set_input_delay {*}$outside -max $reset_budget $reset_input
set_input_delay {*}$outside -min 0             $reset_input

# ctl_mode passes two gates of decode into the particle_ready flop, so the
# top keeps 20 ps less of the control inputs than of the others.
set control_inputs [get_ports {ctl_mode[*] ctl_start ctl_shift[*]}]
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min 0               $control_inputs

set credit_input [get_ports force_credit]
set_input_delay {*}$outside -max $port_budget $credit_input
set_input_delay {*}$outside -min 0            $credit_input

# ----------------------------------------------------------------------------
# Particles in
# ----------------------------------------------------------------------------

# The top registers the particle inputs at its west pins, so its 450 ps
# cover that register and its wires to this edge. particle_ready is this
# level's register, driving the top's west pin and pin register, so the top
# keeps 600 ps of it as in release 1.3 for its wire and the 450 ps outside.
set ready_budget 600
set particle_inputs [get_ports {particle_valid particle_data[*]}]
set_input_delay  {*}$outside -max $particle_budget $particle_inputs
set_input_delay  {*}$outside -min 0                $particle_inputs
set_output_delay {*}$outside -max $ready_budget [get_ports particle_ready]
set_output_delay {*}$outside -min 0             [get_ports particle_ready]

# ----------------------------------------------------------------------------
# Potential in
# ----------------------------------------------------------------------------

set potential_inputs [get_ports {potential_valid potential_data[*]}]
set_input_delay  {*}$outside -max $port_budget $potential_inputs
set_input_delay  {*}$outside -min 0            $potential_inputs
set_output_delay {*}$outside -max $port_budget [get_ports potential_ready]
set_output_delay {*}$outside -min 0            [get_ports potential_ready]

# ----------------------------------------------------------------------------
# Particle to the broadcast
# ----------------------------------------------------------------------------

set particle_outputs [get_ports {pt_valid pt_mass[*] pt_tag[*] pt_ix[*] pt_wx[*] pt_iy[*] pt_wy[*] pt_iz[*] pt_wz[*]}]
set_output_delay {*}$outside -max $port_budget $particle_outputs
set_output_delay {*}$outside -min 0            $particle_outputs

# ----------------------------------------------------------------------------
# Force write
# ----------------------------------------------------------------------------

set force_outputs [get_ports {fw_valid fw_x[*] fw_y[*] fw_zp[*] fw_data[*]}]
set_output_delay {*}$outside -max $port_budget $force_outputs
set_output_delay {*}$outside -min 0            $force_outputs

# ----------------------------------------------------------------------------
# Events and status
# ----------------------------------------------------------------------------

set status_outputs [get_ports {ev_particle ev_clipped ev_outside grad_done busy}]
set_output_delay {*}$outside -max $port_budget $status_outputs
set_output_delay {*}$outside -min 0            $status_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $port_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
