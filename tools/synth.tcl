# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level for the layout flow
# ----------------------------------------------------------------------------

set top      $::env(FLOW_TOP)
set out      $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

set_thread_count $::env(FLOW_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The slow corner comes first, so its units are the run's. Hardened blocks
# and macros follow.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(FLOW_EXTRA_LIBS) {
    read_liberty $lib
}

# Without the technology LEF the wire load model of the Liberty file counts,
# which about doubles the area of a block this size.
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_EXTRA_LEFS) {
    read_lef $lef
}

# Latches and the bus holder have no place in this design. The scan flops
# stay barred to synthesis, which cannot map a register to them; the
# floorplan step swaps every flop for its scan twin.
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_sdf*}

# ============================================================================
# Rules
# ============================================================================

set_reset_inputs rst_n
set_design_rules -same_polarity

# Registers stay as written, constant and equal ones too, so that sign-off
# can pair every register of the RTL with a flop.
set_register_policy keep
set_keep_registers

# ============================================================================
# Design and constraints
# ============================================================================

set boxes {}
foreach module $::env(FLOW_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(FLOW_RTL)

read_sdc -read_dir /opt/signoff $::env(FLOW_SYNTH_SDC)

# The scan mux that the floorplan step puts ahead of every D pin costs about
# 0.2 ns at the slow corner, which synthesis sees as added uncertainty.
set_clock_uncertainty -setup [expr {0.25 + 0.2}] [all_clocks]

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/1_synth_stages

write_netlist $out/1_synth.v

report_results       > $out/reports/1_synth_results.txt
report_estimate      > $out/reports/1_synth_estimate.txt
report_cell_usage    > $out/reports/1_synth_cells.txt
report_checks        > $out/reports/1_synth_paths.txt

# ============================================================================
# Figures
# ============================================================================

# Cell count and area as synthesized, and the area once each flop is its
# scan twin, which is what the floorplan is sized from.
set cells    0
set flops    0
set gates    0
set area     0.0
set scan     0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set size   [get_property $cell area]
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {^sg13g2_dfrbpq_(\d)$} $master -> drive]} {
        incr flops
        set twin [get_lib_cells sg13g2_sdfrbpq_$drive]
        set scan [expr {$scan + [get_property $twin area] - $size}]
    } elseif {$master eq "sg13g2_slgcp_1"} {
        incr gates
    }
}

# The estimate of the layout gives the slack that synthesis aimed at; the
# plain report times ideal clocks and unbuffered nets.
set report [open $out/reports/1_synth_estimate.txt]
if {![regexp {slack (-?[0-9.]+)} [read $report] -> estimate]} {
    set estimate none
}
close $report

set figures [open $out/reports/1_synth_figures.txt w]
puts $figures [format "%-20s %d" cells $cells]
puts $figures [format "%-20s %d" flops $flops]
puts $figures [format "%-20s %d" clock_gates $gates]
puts $figures [format "%-20s %.1f" area_um2 $area]
puts $figures [format "%-20s %.1f" scan_area_um2 [expr {$area + $scan}]]
puts $figures [format "%-20s %s" estimated_slack_ns $estimate]
puts $figures [format "%-20s %.3f" ideal_wns_ns [worst_slack -as_given]]
puts $figures [format "%-20s %.3f" ideal_tns_ns [total_negative_slack -as_given]]
close $figures
