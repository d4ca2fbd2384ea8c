# ----------------------------------------------------------------------------
# route.tcl  Global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/corners.tcl

load_corners 5_2_cts
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set block [ord::get_db_block]
lassign $flow(signal_layers) bottom top

proc report_stage {stage parasitics} {
    set file $::build/reports/$stage.txt
    estimate_parasitics $parasitics
    report_worst_slack -max                                        > $file
    report_tns                                                    >> $file
    report_worst_slack -min                                       >> $file
    report_clock_skew -setup                                      >> $file
    report_design_area                                            >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay max -fields {slew cap fanout}       >> $file
    report_checks -path_delay min -group_path_count 5 -format end >> $file
    puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $bottom-$top -clock $bottom-$top
dict for {layer share} $flow(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/reports/6_1_congestion.rpt -verbose
report_stage 6_1_route -global_routing

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $flow(antenna_diode) -iterations $flow(antenna_iterations) \
    -ratio_margin $flow(antenna_margin)
global_connect
detailed_placement
check_placement -verbose
set antennas [check_antennas -report_file $build/reports/6_1_antennas.txt]
puts "antennas: $antennas nets break the rules after repair on the global routes"

patch 6_1_global
checkpoint 6_1_global
report_stage 6_1_global -global_routing

if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "6_1_global"} {
    exit
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -output_drc           $build/reports/6_2_route_drc.rpt \
    -verbose              1

set antennas [check_antennas -report_file $build/reports/6_2_antennas.txt]
puts "antennas: $antennas nets break the rules after detailed routing"

patch 6_2_route
check_macros
checkpoint 6_2_route
