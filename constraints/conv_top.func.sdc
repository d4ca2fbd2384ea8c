# ----------------------------------------------------------------------------
# conv_top.func.sdc  Functional mode constraints of the top
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

source constraints/periods.sdc

create_clock -name clk      -period $clk_period      -waveform [list 0 [expr {$clk_period / 2}]]      [get_ports clk]
create_clock -name axil_clk -period $axil_clk_period -waveform [list 0 [expr {$axil_clk_period / 2}]] [get_ports axil_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in this mode, so the clock gates and scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers and SRAM enables work normally
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# ============================================================================
# clk: AXI4-Stream in
# ============================================================================

set stream_in_data  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set stream_in_ready [get_ports s_axis_tready]

set_input_delay  {*}$clk_outside -max 3.8 $stream_in_data
set_input_delay  {*}$clk_outside -min 0.0 $stream_in_data
set_output_delay {*}$clk_outside -max 4.2 $stream_in_ready
set_output_delay {*}$clk_outside -min 0.0 $stream_in_ready

# ============================================================================
# clk: AXI4-Stream out
# ============================================================================

set stream_out_data  [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set stream_out_ready [get_ports m_axis_tready]

set_output_delay {*}$clk_outside -max 4.2 $stream_out_data
set_output_delay {*}$clk_outside -min 0.0 $stream_out_data
set_input_delay  {*}$clk_outside -max 3.8 $stream_out_ready
set_input_delay  {*}$clk_outside -min 0.0 $stream_out_ready

# ============================================================================
# clk: interrupt
# ============================================================================

set_output_delay {*}$clk_outside -max 4.2 [get_ports irq]
set_output_delay {*}$clk_outside -min 0.0 [get_ports irq]

# ============================================================================
# clk: scan ports
# ============================================================================

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$clk_outside -max 3.8 $scan_inputs
set_input_delay  {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max 4.2 $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# ============================================================================
# clk: test controls
# ============================================================================

# Both are constant in this mode. The budget times them once the layout
# flow lifts the case analysis to repair the shift paths.
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$clk_outside -max 3.8 $test_controls
set_input_delay {*}$clk_outside -min 0.0 $test_controls

# ============================================================================
# axil_clk: AXI4-Lite
# ============================================================================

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

set_input_delay  {*}$axil_outside -max 8.5 $axil_inputs
set_input_delay  {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 8.5 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

set reset_ports [get_ports {rst_n axil_rst_n}]

# Each raw reset only reaches the first flop of its own domain's reset
# synchronizer, which samples it with no clock relation. The zero input delay
# only anchors the port in its domain. The bound below replaces the clocked
# check and keeps the wire to the synchronizer within one clk period.
set_input_delay 0.0 -clock clk      [get_ports rst_n]
set_input_delay 0.0 -clock axil_clk [get_ports axil_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
# A synchronizer needs no hold check on its raw input
set_false_path -hold -from $reset_ports
