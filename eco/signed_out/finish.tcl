# ----------------------------------------------------------------------------
# finish.tcl  Fill, final checks, database, DEF, netlist and chains
# ----------------------------------------------------------------------------

source eco/signed_out/common.tcl
source eco/scan_chains.tcl

load_corners 6_antenna
source $platform/setRC.tcl
set_false_path -setup -from [get_ports scan_en]

set block  [ord::get_db_block]
set before [snapshot]

# ============================================================================
# Fill
# ============================================================================

filler_placement $flow(fill_cells)
global_connect
check_placement -verbose
patch 6_final

# ============================================================================
# Scan chains
# ============================================================================

# The chains must hold the elements that the scan stage stitched, in the
# same order
set chain_lines [trace_scan_chains $build/2_scan.chains $build/6_final.chains]

# ============================================================================
# Checks and checkpoint
# ============================================================================

# The router's reports of the ECO's stages must be empty
set drc {}
foreach report [glob -nocomplain $build/reports/*drc*.rpt] {
    if {[file size $report]} {
        lappend drc [file tail $report]
    }
}
if {[llength $drc]} {
    error "the router left violations in [join $drc {, }]"
}

start_unchanged 6_final $before
check_macros
check_supplies
checkpoint 6_final
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# ============================================================================
# Figures
# ============================================================================

# Extraction drops the router's patches, so it follows the checkpoint
read_extraction 6_final {slow fast}

set file $build/reports/6_final_timing.txt
report_worst_slack -max                                        > $file
report_tns                                                    >> $file
report_worst_slack -min                                       >> $file
report_clock_skew -setup                                      >> $file
report_clock_skew -hold                                       >> $file
report_design_area                                            >> $file
report_checks -path_delay max -group_path_count 5 -format end >> $file
report_checks -path_delay max -fields {slew cap fanout}       >> $file
report_checks -path_delay min -group_path_count 5 -format end >> $file
report_checks -path_delay min -fields {slew cap fanout}       >> $file

# No pin may break a slew, capacitance or fanout limit that it kept in the
# start
set source [open $build/1_patch.violators]
set start_violators [split [string trim [read $source]] \n]
close $source
set violators [electrical_violators $build/reports/6_final_electrical.txt]
set fresh [lmap item $violators {if {$item in $start_violators} continue; set item}]
if {[llength $fresh]} {
    error "[llength $fresh] pins break a slew, capacitance or fanout limit: [join $fresh {, }]"
}

set cells 0
set fill  0
foreach inst [$block getInsts] {
    if {[is_fill [master_of $inst]]} {
        incr fill
    } else {
        incr cells
    }
}
stage_figures 6_final $before [concat [list \
    [format "timing: extracted wires, setup tns %.3f ns (slow); %d cells and %d fill cells" \
        [total_negative_slack -max -corner slow] $cells $fill] \
    "electrical: [llength $violators] pins over a limit, all as in the start: [join $violators {, }]"] $chain_lines]
