# ============================================================================
# pme_slice_bank.sdc : one-bank trial block at 769 ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clock_period 769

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

# The trial is timed in functional mode only
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Slice side of the bank's ports
# ----------------------------------------------------------------------------

# Ports are timed from the registers' mean clock arrival once the tree is
# built, and from the ideal clock before it, as in the slice.
set outside [list -clock clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every input but the lane product comes from a register of the slice,
# through at most a bank decode or start select, and 100 ps covers that and
# the wire to the bank. The budgets are kept small so that the bank's own
# paths decide the trial.
set register_budget 100
set register_inputs [get_ports {gather load particle_* start held_* clear clear_address[*]
                                density_read density_address[*] force_write force_address[*]
                                force_data[*]}]
set_input_delay {*}$outside -max $register_budget $register_inputs
set_input_delay {*}$outside -min 0                $register_inputs

# The reset keeps the slice's own share, since it reaches the clock gates
set reset_budget 300
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0             [get_ports rst_n]

# ----------------------------------------------------------------------------
# Weighting lane
# ----------------------------------------------------------------------------

# The lane's product adder lies in the lane, outside this trial. The bank's
# part of that path is the contribution select alone.
set product_budget 100
set_input_delay {*}$outside -max $product_budget [get_ports {lane_product[*]}]
set_input_delay {*}$outside -min 0               [get_ports {lane_product[*]}]

# The lane's operand select and the slice's read return take 200 ps of the
# cycle after the bank's outputs.
set output_budget 200
set bank_outputs [get_ports {lane_deposit lane_gather lane_first lane_last lane_mxy[*] lane_cell[*]
                              lane_wcell[*] read_word[*] busy}]
set_output_delay {*}$outside -max $output_budget $bank_outputs
set_output_delay {*}$outside -min 0              $bank_outputs
