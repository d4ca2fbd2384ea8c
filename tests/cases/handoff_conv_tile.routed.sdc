# ----------------------------------------------------------------------------
# handoff_conv_tile.routed.sdc  Excerpt of the routed tile SDC
# ----------------------------------------------------------------------------

# Lines of build/conv_tile_125/6_final.sdc of revision 2 (the clock, three
# ports, the case analysis and the derating), the good input of
# tests/cases/handoff_sdc_broken.sh

###############################################################################
# Created by write_sdc
###############################################################################
current_design conv_tile
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 8.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.2500 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {psum_capture[25]$_DFF_PN0_/CLK}] [get_ports {act_data[0]}]
set_input_delay 5.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {psum_capture[25]$_DFF_PN0_/CLK}] [get_ports {act_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {psum_capture[25]$_DFF_PN0_/CLK}] [get_ports {scan_en}]
set_input_delay 5.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {psum_capture[25]$_DFF_PN0_/CLK}] [get_ports {scan_en}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {psum_capture[25]$_DFF_PN0_/CLK}] [get_ports {cmp_below[0]}]
set_output_delay 5.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {psum_capture[25]$_DFF_PN0_/CLK}] [get_ports {cmp_below[0]}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {cmp_below[0]}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
