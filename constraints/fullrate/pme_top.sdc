# ============================================================================
# pme_top.sdc : top-level constraints of the full-rate derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# PME_MODE selects func or shift, as a Tcl or environment variable
set timing_mode func
if {[info exists ::env(PME_MODE)]} {
    set timing_mode $::env(PME_MODE)
}
if {[info exists ::PME_MODE]} {
    set timing_mode $::PME_MODE
}
if {$timing_mode ni {func shift}} {
    error "fullrate/pme_top.sdc: PME_MODE must be func or shift, not $timing_mode"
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
# At the top they sit inside the hardened slices and front end, and are found
# only when the levels are timed flat.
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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Synthesis may refuse to read the sign-off SDC procedures, and then times
# the ports from the ideal clock given here.
set outside [list -clock clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$timing_mode eq "func"} {
    set particle_budget  450
    set force_budget     420
    set solver_budget    300
    set register_budget  330
    set scan_budget      [expr {0.4 * $clock_period}]
} else {
    set particle_budget  [expr {0.4 * $clock_period}]
    set force_budget     $particle_budget
    set solver_budget    $particle_budget
    set register_budget  $particle_budget
    set scan_budget      $particle_budget
}

# ----------------------------------------------------------------------------
# West, particles in
# ----------------------------------------------------------------------------

set particle_inputs [get_ports {particle_valid particle_data[*]}]
set_input_delay  {*}$outside -max $particle_budget $particle_inputs
set_input_delay  {*}$outside -min 0                $particle_inputs
set_output_delay {*}$outside -max $particle_budget [get_ports particle_ready]
set_output_delay {*}$outside -min 0                [get_ports particle_ready]

# ----------------------------------------------------------------------------
# West, forces out
# ----------------------------------------------------------------------------

set force_outputs [get_ports {force_valid force_data[*] force_tag[*]}]
set_output_delay {*}$outside -max $force_budget $force_outputs
set_output_delay {*}$outside -min 0             $force_outputs
set_input_delay  {*}$outside -max $force_budget [get_ports force_ready]
set_input_delay  {*}$outside -min 0             [get_ports force_ready]

# ----------------------------------------------------------------------------
# North, solver link
# ----------------------------------------------------------------------------

set solver_inputs  [get_ports {density_ready potential_valid potential_data[*]}]
set solver_outputs [get_ports {density_valid density_data[*] potential_ready}]
set_input_delay  {*}$outside -max $solver_budget $solver_inputs
set_input_delay  {*}$outside -min 0              $solver_inputs
set_output_delay {*}$outside -max $solver_budget $solver_outputs
set_output_delay {*}$outside -min 0              $solver_outputs

# ----------------------------------------------------------------------------
# South, register port
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$outside -max $register_budget $register_inputs
set_input_delay  {*}$outside -min 0                $register_inputs
set_output_delay {*}$outside -max $register_budget $register_outputs
set_output_delay {*}$outside -min 0                $register_outputs

# ----------------------------------------------------------------------------
# South, scan
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the reset synchronizer, which is
# placed beside the port. Bound that wire without counting the clock tree.
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]

# No clock launches rst_n, so it has no hold check to keep.
set_false_path -hold -from [get_ports rst_n]
