# ============================================================================
# pme_slice.sdc : bank slice constraints, functional and scan shift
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
    error "pme_slice.sdc: PME_MODE must be func or shift, not $timing_mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$timing_mode eq "func"} {
    set clock_period 833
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
foreach macro_name {fakeram_256x64 fakeram_256x128} {
    set macro_cells [get_lib_cells -quiet */$macro_name]
    if {[llength $macro_cells]} {
        set_timing_derate -early 0.90 -cell_delay $macro_cells
        set_timing_derate -late  1.10 -cell_delay $macro_cells
    }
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

# A port delay of 500 ps leaves that much of the cycle to the top's wires
# and repeaters. Synthesis may refuse to read the sign-off SDC procedures,
# and then times the ports from the ideal clock given here.
set outside [list -clock clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set port_budget 500

# ----------------------------------------------------------------------------
# Reset and mode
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

set control_inputs [get_ports {ctl_gather}]
set_input_delay {*}$outside -max $port_budget $control_inputs
set_input_delay {*}$outside -min 0            $control_inputs

# ----------------------------------------------------------------------------
# Particle broadcast
# ----------------------------------------------------------------------------

set broadcast_inputs [get_ports {bc_valid bc_mass[*] bc_xhi[*] bc_wx[*] bc_iy[*] bc_wy[*] bc_iz[*] bc_wz[*]}]
set_input_delay {*}$outside -max $port_budget $broadcast_inputs
set_input_delay {*}$outside -min 0            $broadcast_inputs

# ----------------------------------------------------------------------------
# Clear
# ----------------------------------------------------------------------------

set clear_inputs [get_ports {clr_valid clr_addr[*]}]
set_input_delay {*}$outside -max $port_budget $clear_inputs
set_input_delay {*}$outside -min 0            $clear_inputs

# ----------------------------------------------------------------------------
# Density read
# ----------------------------------------------------------------------------

set density_inputs  [get_ports {dr_valid dr_bank[*] dr_addr[*]}]
set density_outputs [get_ports {dr_rvalid dr_rdata[*]}]
set_input_delay  {*}$outside -max $port_budget $density_inputs
set_input_delay  {*}$outside -min 0            $density_inputs
set_output_delay {*}$outside -max $port_budget $density_outputs
set_output_delay {*}$outside -min 0            $density_outputs

# ----------------------------------------------------------------------------
# Force write
# ----------------------------------------------------------------------------

set force_inputs [get_ports {fw_valid fw_bank[*] fw_addr[*] fw_data[*]}]
set_input_delay {*}$outside -max $port_budget $force_inputs
set_input_delay {*}$outside -min 0            $force_inputs

# ----------------------------------------------------------------------------
# Partial force and status
# ----------------------------------------------------------------------------

set result_outputs [get_ports {part_valid part_force[*] busy}]
set_output_delay {*}$outside -max $port_budget $result_outputs
set_output_delay {*}$outside -min 0            $result_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $port_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
