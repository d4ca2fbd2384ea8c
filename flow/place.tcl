# ----------------------------------------------------------------------------
# place.tcl  Global placement, repair and detailed placement
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage 3_pdn
read_constraints
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

# Timing before the clock tree: ideal clocks, slow corner, the SDC's
# derates and uncertainty
proc report_stage {stage} {
    set file $::build/reports/$stage.txt
    estimate_parasitics -placement
    report_wns                                                     > $file
    report_tns                                                    >> $file
    report_worst_slack -min                                       >> $file
    report_design_area                                            >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay max -fields {slew cap fanout}       >> $file
    report_checks -path_delay min -fields {slew cap fanout}       >> $file
    puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $flow(place_density) {*}$hooks(global_placement)

patch 4_1_global
check_macros
checkpoint 4_1_global
write_verilog $build/4_1_global.v
report_stage 4_1_global

if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "4_1_global"} {
    exit
}

# ============================================================================
# Repair
# ============================================================================

# Sign-off wants a buffer between each switching port and the logic.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
# Setup repair may take out a buffer that stood alone on an input's net,
# left there by the timing-driven placement, which buffer_ports had taken
# for the port's buffer. Such inputs get one again; buffer_ports passes
# over inputs that meet buffers only, while on outputs it adds a buffer
# every time, so the outputs are left as they are.
buffer_ports -inputs
checkpoint 4_2_repair
report_stage 4_2_repair

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
check_placement -verbose
check_macros
checkpoint 4_3_detail
report_stage 4_3_detail
write_verilog $build/4_3_detail.v
