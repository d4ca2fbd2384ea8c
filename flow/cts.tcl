# ----------------------------------------------------------------------------
# cts.tcl  Clock tree and timing repair at both corners
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/corners.tcl

# ============================================================================
# Views and constraints
# ============================================================================

read_corners
read_db $build/5_1_scan.odb
read_flow_constraints

source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set block   [ord::get_db_block]
set balance {}

proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double($area) / $dbu / $dbu}
}

# Mean register latency of each clock at both corners, as the port budgets
# of the SDC count it
proc clock_latencies {} {
    lmap clock $::flow(scan_clocks) {
        format "%s: mean register latency %.3f ns slow, %.3f ns fast" $clock \
            [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]
    }
}

proc report_stage {stage} {
    set file $::build/reports/$stage.txt
    report_worst_slack -max                                         > $file
    report_tns                                                     >> $file
    report_worst_slack -min                                        >> $file
    report_clock_skew -setup                                       >> $file
    report_clock_skew -hold                                        >> $file
    report_clock_latency -include_internal_latency                 >> $file
    report_design_area                                             >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 5 -format end  >> $file
    report_checks -path_delay max -fields {slew cap fanout}        >> $file
    report_checks -path_delay min -group_path_count 5 -format end  >> $file
    report_checks -path_delay min -fields {slew cap fanout}        >> $file
    puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, cell area %.0f um2" $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [cell_area]]
}

# ============================================================================
# Clock structure
# ============================================================================

# A level may build part of its clock distribution with a script of its own,
# named by flow(clock_structure), before the tree builder runs. The script
# must also be listed in the level's LEVEL_SCRIPTS, so that the stage's
# stamp covers it.
if {[info exists flow(clock_structure)] && $flow(clock_structure) ne ""} {
    source $flow(clock_structure)
}

# ============================================================================
# Clock tree
# ============================================================================

clock_tree_synthesis \
    -root_buf                     $flow(clock_root_buffer) \
    -buf_list                     $flow(clock_buffers) \
    -sink_clustering_enable \
    -sink_clustering_size         $flow(cluster_size) \
    -sink_clustering_max_diameter $flow(cluster_diameter) \
    {*}$hooks(clock_tree)

# A gated clock of a few flops can be left without a buffer, which sign-off
# counts as a missing tree. Each one gets a buffer after its gate.
set lone 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(clock_gate)} continue
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "CLK"
                && [string match $flow(scan_flops) [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -net [$net getName] -buffer_cell [lindex $flow(clock_buffers) 0] \
                -buffer_name clock_leaf_$lone -net_name clock_leaf_$lone
            incr lone
            break
        }
    }
}
puts "clock tree: $lone gated clocks given a buffer after their gate"

detailed_placement
estimate_parasitics -placement

# Port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Crossing balance
# ============================================================================

# The delayed clock gets buffers at its root until its registers meet those
# of the crossing clock at the crossing registers, within half a buffer.
if {$flow(delayed_clock) ne ""} {
    set gap [crossing_gap]
    set first_gap $gap
    set root [[$block findBTerm $flow(delayed_clock)] getNet]
    set delays {}
    set step 0.0
    while {$gap > $step / 2 && [llength $delays] < 40} {
        set name $flow(delay_name)_[llength $delays]
        lappend delays [insert_buffer -net [$root getName] -buffer_cell $flow(delay_buffer) \
            -buffer_name $name -net_name $name]
        detailed_placement
        estimate_parasitics -placement
        set last $gap
        set gap [crossing_gap]
        set step [expr {max($step, $last - $gap)}]
    }
    if {[llength $delays]} {
        set_dont_touch [get_cells $flow(delay_name)_*]
        read_flow_constraints
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    set line [format "crossing: %s %.3f ns after %s at the crossing registers, %.3f ns with %d buffers at the %s root" \
        $flow(crossing_clock) $first_gap $flow(delayed_clock) $gap [llength $delays] $flow(delayed_clock)]
    puts $line
    lappend balance $line
}

report_stage 5_2_tree
foreach line [clock_latencies] {
    puts "clock tree: $line"
}

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $flow(setup_margin)
# An input whose buffer setup repair took out gets one again (see
# place.tcl), ahead of the hold repair, which then pads the paths behind it.
buffer_ports -inputs

# Hold buffers are the cells that hold repair adds
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $flow(hold_margin)
set hold_area 0
set hold_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [$inst getMaster]
    incr hold_cells
    incr hold_area [expr {[$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set hold_area [expr {double($hold_area) / $dbu / $dbu}]
set hold_share [expr {100.0 * $hold_area / [cell_area]}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 5_2_cts
check_macros
checkpoint 5_2_cts
write_verilog $build/5_2_cts.v
write_sdc $build/5_2_cts.sdc
report_stage 5_2_cts

set file [open $build/reports/5_2_cts.txt a]
foreach line [concat [clock_latencies] $balance] {
    puts $file $line
}
set line [format "hold buffers: %d cells, %.0f um2, %.1f%% of the cell area" $hold_cells $hold_area $hold_share]
puts $line
puts $file $line
close $file
if {$hold_share > $flow(hold_buffer_limit)} {
    error "hold buffers take [format %.1f $hold_share]% of the cell area"
}
