# ----------------------------------------------------------------------------
# conv_tile.shift.sdc  Scan shift mode constraints of the tile
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

source constraints/periods.sdc

create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Shift is on, so every scan flop takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode at the top passes the raw reset pin, which the tester holds
# released while the chains shift
set_case_analysis 1 [get_ports rst_n]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# clk: scan chains
# ============================================================================

set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# ============================================================================
# clk: functional ports
# ============================================================================

# These ports keep their functional budgets, which the 40 ns clock meets
# with wide margin, so that every port stays a timed endpoint in shift too.
set functional_inputs [get_ports {
    w_data[*] act_data[*]
    ctl_first ctl_last ctl_mode[*] ctl_thr_load en_lane[*]
    psum_in[*] psum_shift
    scan_en
}]
set functional_outputs [get_ports {psum_out[*] cmp_below[*]}]

set_input_delay  {*}$outside -max $tile_input_budget  $functional_inputs
set_input_delay  {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max $tile_output_budget $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
