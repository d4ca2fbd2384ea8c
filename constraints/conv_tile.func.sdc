# ----------------------------------------------------------------------------
# conv_tile.func.sdc  Functional mode constraints of the tile
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

source constraints/periods.sdc

create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Shift is off, so scan flops take their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# clk: weights and activation
# ============================================================================

set operand_inputs [get_ports {w_data[*] act_data[*]}]

set_input_delay {*}$outside -max $tile_input_budget $operand_inputs
set_input_delay {*}$outside -min 0.0 $operand_inputs

# ============================================================================
# clk: pixel control and lane enables
# ============================================================================

set control_inputs [get_ports {ctl_first ctl_last ctl_mode[*] ctl_thr_load en_lane[*]}]

set_input_delay {*}$outside -max $tile_input_budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# ============================================================================
# clk: shadow and threshold chains
# ============================================================================

set chain_inputs  [get_ports {psum_in[*] psum_shift}]
set chain_outputs [get_ports {psum_out[*]}]

set_input_delay  {*}$outside -max $tile_input_budget  $chain_inputs
set_input_delay  {*}$outside -min 0.0 $chain_inputs
set_output_delay {*}$outside -max $tile_output_budget $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs

# ============================================================================
# clk: compare results
# ============================================================================

set compare_outputs [get_ports {cmp_below[*]}]

set_output_delay {*}$outside -max $tile_output_budget $compare_outputs
set_output_delay {*}$outside -min 0.0 $compare_outputs

# ============================================================================
# clk: reset
# ============================================================================

# The top releases rst_n on a clk edge, so recovery and removal are timed
# against the same budget as the data ports.
set_input_delay {*}$outside -max $tile_input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# ============================================================================
# clk: test ports
# ============================================================================

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max $tile_scan_input_budget $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $tile_output_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

set_input_delay  {*}$outside -max $tile_input_budget [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_en]
