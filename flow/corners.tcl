# ----------------------------------------------------------------------------
# corners.tcl  Slow and fast corners and the flow's constraints
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, in one
# session with both loaded.
proc read_corners {} {
    global platform flow
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $platform/lib/[dict get $flow(corner_libs) $corner].lib
        foreach lib $::env(FLOW_EXTRA_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

# The flow times the tile with scan_en and test_mode free, so that the
# chains' shift paths get hold repair along with the functional ones.
# Sign-off holds them by case analysis in each of its modes.
proc read_flow_constraints {} {
    global build
    if {![info exists ::design_sdc]} {
        set ::design_sdc $::env(FLOW_SDC)
    }
    set source [open $::design_sdc]
    set lines [split [read $source] \n]
    close $source
    set target [open $build/5_flow.sdc w]
    foreach line $lines {
        if {![regexp {^set_case_analysis .*\m(scan_en|test_mode)\M} $line]} {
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
