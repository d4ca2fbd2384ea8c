# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/corners.tcl

load_corners 6_3_eco
source $platform/setRC.tcl

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Fill cells carry only the Metal1 rails, so they go in after routing
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 6_final
check_macros
check_supplies
checkpoint 6_final
write_verilog $build/6_final.v

# ============================================================================
# Figures
# ============================================================================

# Extraction drops the router's patches, so it follows the checkpoint
read_extraction 6_final {slow fast}

set file $build/reports/6_final.txt
report_worst_slack -max                                        > $file
report_tns                                                    >> $file
report_worst_slack -min                                       >> $file
report_clock_skew -setup                                      >> $file
report_clock_skew -hold                                       >> $file
report_design_area                                            >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -group_path_count 5 -format end >> $file
report_checks -path_delay max -fields {slew cap fanout}       >> $file
report_checks -path_delay min -group_path_count 5 -format end >> $file
report_checks -path_delay min -fields {slew cap fanout}       >> $file

set fill  0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flow(fill_cells)} {
        incr fill
    } else {
        incr cells
    }
}
puts [format "6_final: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, %d cells and %d fill cells" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells $fill]

# ============================================================================
# Hand-off constraints
# ============================================================================

# The flow times with the controls of flow(free_controls) free, but the
# routed SDC is handed off as the functional mode's. The mode's case
# analysis lines are therefore run again before it is written. This comes
# after the figures, which stay those of the flow.
set source [open $::design_sdc]
set lines [split [read $source] \n]
close $source
foreach line $lines {
    if {[regexp {^set_case_analysis\s} $line]} {
        eval $line
    }
}
write_sdc $build/6_final.sdc
