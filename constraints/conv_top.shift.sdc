# ----------------------------------------------------------------------------
# conv_top.shift.sdc  Scan shift mode constraints of the top
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

source constraints/periods.sdc

# The chip's clock unit bypasses its divider in shift, so both ports carry
# the same shift clock.
create_clock -name clk      -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name axil_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports axil_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Scan enable is high, so every scan flop takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and holds the SRAM enables low
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while the chains shift, and test
# mode routes them straight to the reset pins
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axil_rst_n]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# ============================================================================
# clk: scan chains
# ============================================================================

set_input_delay  {*}$clk_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_outside -min  0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min  0.0 [get_ports {scan_out[*]}]

# ============================================================================
# Functional ports at the tester's budget
# ============================================================================

set clk_inputs [get_ports {
    s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid
    m_axis_tready
}]
set clk_outputs [get_ports {
    s_axis_tready
    m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid
    irq
}]
set axil_inputs [get_ports {
    s_axil_awaddr[*] s_axil_awvalid
    s_axil_wdata[*]  s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready
    s_axil_araddr[*] s_axil_arvalid
    s_axil_rready
}]
set axil_outputs [get_ports {
    s_axil_awready
    s_axil_wready
    s_axil_bresp[*]  s_axil_bvalid
    s_axil_arready
    s_axil_rdata[*]  s_axil_rresp[*] s_axil_rvalid
}]

set_input_delay  {*}$clk_outside  -max 10.0 $clk_inputs
set_input_delay  {*}$clk_outside  -min  0.0 $clk_inputs
set_output_delay {*}$clk_outside  -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside  -min  0.0 $clk_outputs
set_input_delay  {*}$axil_outside -max 10.0 $axil_inputs
set_input_delay  {*}$axil_outside -min  0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 10.0 $axil_outputs
set_output_delay {*}$axil_outside -min  0.0 $axil_outputs
