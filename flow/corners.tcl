# ----------------------------------------------------------------------------
# corners.tcl  Slow and fast corners and the flow's constraints
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, in one
# session with both loaded. Macros and hardened blocks have a view for each
# corner, which the fast corner reads in place of the slow one.
proc read_corners {} {
    global platform flow
    define_corners slow fast
    foreach corner {slow fast} variable {FLOW_EXTRA_LIBS FLOW_FAST_LIBS} {
        read_liberty -corner $corner $platform/lib/[dict get $flow(corner_libs) $corner].lib
        foreach lib $::env($variable) {
            read_liberty -corner $corner $lib
        }
    }
}

# The controls named in the settings lose their case analysis, so that the
# shift paths get hold repair along with the functional ones. Sign-off holds
# them by case analysis in each of its modes.
proc read_flow_constraints {} {
    global build flow
    if {![info exists ::design_sdc]} {
        set ::design_sdc $::env(FLOW_SDC)
    }
    set source [open $::design_sdc]
    set lines [split [read $source] \n]
    close $source
    set free [join $flow(free_controls) |]
    set target [open $build/5_flow.sdc w]
    foreach line $lines {
        if {$free eq "" || ![regexp "^set_case_analysis .*\\m($free)\\M" $line]} {
            puts $target $line
        }
    }
    close $target
    set ::env(FLOW_SDC) $build/5_flow.sdc
    read_constraints
}

# A stage after the tree, with port budgets from its mean arrival
proc load_corners {stage} {
    read_corners
    read_db $::build/$stage.odb
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Crossing balance
# ============================================================================

# How much later the crossing clock reaches the crossing registers than the
# delayed clock reaches its own, at the slow corner
proc crossing_gap {} {
    global flow
    set sum 0.0
    set count 0
    dict for {pin latency} [dict get [::clock_arrival::sinks $flow(crossing_clock)] slow] {
        if {[string match $flow(crossing_registers) [get_full_name $pin]]} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    if {!$count} {
        error "no $flow(crossing_clock) register matches $flow(crossing_registers)"
    }
    expr {$sum / $count - [mean_clock_arrival $flow(delayed_clock) slow]}
}
