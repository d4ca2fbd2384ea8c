# ----------------------------------------------------------------------------
# handoff_conv_top.routed.sdc  Excerpt of the routed top SDC
# ----------------------------------------------------------------------------

# Lines of build/conv_top_125/6_final.sdc of revision 2 (both clocks, the
# reset bounds, five ports, the case analysis and the derating), the good
# input of tests/cases/handoff_sdc_broken.sh

###############################################################################
# Created by write_sdc
###############################################################################
current_design conv_top
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 8.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.2500 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name axil_clk -period 16.0000 [get_ports {axil_clk}]
set_clock_uncertainty -setup 0.2500 axil_clk
set_clock_uncertainty -hold 0.0500 axil_clk
set_propagated_clock [get_clocks {axil_clk}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {u_axil_regs.gate_thr[0]$_DFFE_PP_/CLK}] [get_ports {s_axil_awvalid}]
set_input_delay 8.5000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {u_axil_regs.gate_thr[0]$_DFFE_PP_/CLK}] [get_ports {s_axil_awvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_psum_path.g_capture[2].value[28]$_DFF_PN0_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_psum_path.g_capture[2].value[28]$_DFF_PN0_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_psum_path.g_capture[2].value[28]$_DFF_PN0_/CLK}] [get_ports {scan_en}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_psum_path.g_capture[2].value[28]$_DFF_PN0_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_psum_path.g_capture[2].value[28]$_DFF_PN0_/CLK}] [get_ports {test_mode}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_psum_path.g_capture[2].value[28]$_DFF_PN0_/CLK}] [get_ports {test_mode}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_psum_path.g_capture[2].value[28]$_DFF_PN0_/CLK}] [get_ports {irq}]
set_output_delay 4.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_psum_path.g_capture[2].value[28]$_DFF_PN0_/CLK}] [get_ports {irq}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {axil_rst_n}]\
           [get_ports {rst_n}]] 8.0000
set_false_path -hold\
    -from [list [get_ports {axil_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {irq}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awvalid}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
