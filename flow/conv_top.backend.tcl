# ----------------------------------------------------------------------------
# conv_top.backend.tcl  Corners and constraint checks of the top's back end
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================

# The SRAMs and the tile have a view for each corner, which the top's back
# end reads in place of the slow one at both corners.
proc read_level_corners {} {
    global platform flow
    define_corners slow fast
    foreach corner {slow fast} variable {FLOW_EXTRA_LIBS FLOW_FAST_LIBS} {
        read_liberty -corner $corner $platform/lib/[dict get $flow(corner_libs) $corner].lib
        foreach lib $::env($variable) {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_level_corners {stage} {
    read_level_corners
    read_db $::build/$stage.odb
    set ::clock_tree_built 1
    read_level_constraints
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Constraints
# ============================================================================

# The flow times the top with scan_en free, so that the shift paths get
# hold repair. test_mode stays at 0: it only selects the raw resets and
# holds the SRAM enables, which no mode times as data.
proc read_level_constraints {} {
    global build flow
    if {![info exists ::design_sdc]} {
        set ::design_sdc $::env(FLOW_SDC)
    }
    set source [open $::design_sdc]
    set lines [split [read $source] \n]
    close $source
    set target [open $build/5_flow.sdc w]
    foreach line $lines {
        if {![regexp "^set_case_analysis .*\\m([join $flow(free_controls) |])\\M" $line]} {
            puts $target $line
        }
    }
    close $target
    set ::env(FLOW_SDC) $build/5_flow.sdc
    read_constraints
}

# ============================================================================
# Crossing balance
# ============================================================================

# How much later clk reaches the crossing registers than axil_clk reaches
# its own, at the slow corner
proc crossing_gap {} {
    set sum 0.0
    set count 0
    dict for {pin latency} [dict get [::clock_arrival::sinks clk] slow] {
        if {[string match $::flow(crossing_registers) [get_full_name $pin]]} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    if {!$count} {
        error "no clk register matches $::flow(crossing_registers)"
    }
    expr {$sum / $count - [mean_clock_arrival axil_clk slow]}
}

# ============================================================================
# Constraint check
# ============================================================================

# Once the port budgets count from a reference pin, the timer lists input
# ports that drive nothing (s_axil_wdata[31:26]) as untimed endpoints. The
# endpoint check therefore runs on its own and passes those ports alone.
if {[info commands check_setup_all] eq ""} {
    rename check_setup check_setup_all
}
proc check_setup {args} {
    set clean [check_setup_all {*}$args -no_input_delay -no_output_delay -multiple_clock \
        -no_clock -loops -generated_clocks -clock_gating]
    set file [file join $::build reports endpoints.txt]
    check_setup_all -verbose -unconstrained_endpoints > $file
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set untimed {}
    foreach line $lines {
        if {![regexp {^  (\S+)$} $line -> name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"
                && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            continue
        }
        lappend untimed $name
    }
    if {[llength $untimed]} {
        puts "untimed endpoints: [join $untimed {, }]"
        return 0
    }
    return $clean
}
