# ----------------------------------------------------------------------------
# common.tcl  Settings and procedures of ECO kit_closure
# ----------------------------------------------------------------------------

# The procedures of ECO signed_out serve this ECO too. Its marks of new
# cells are replaced below by this ECO's own.
source eco/signed_out/common.tcl

# ============================================================================
# Settings
# ============================================================================

set kit(start)        $::env(KIT_ECO_START)
set kit(start_chains) $::env(KIT_ECO_CHAINS)
set kit(margin)       $::env(KIT_ECO_MARGIN)

set eco(prefix) kit_closure_

# Setup repair aims this far past the margin, in ns, and gives up after
# this many rounds
set kit(aim)    0.02
set kit(rounds) 40

# The port whose first cell moves to its pin, how far from the pin a free
# place is sought, and how far from it the cell may then stand. The other
# inputs' first cells stand 16 to 18 um from their pins.
set kit(port)        {s_axil_wdata[26]}
set kit(port_search) 40.0
set kit(port_reach)  25.0

# Standard-cell Liberty of both view sets, and the tile's models made on
# each. The SRAMs keep the kit's views in both.
set kit(cell_views) [dict create \
    platform $::env(KIT_ECO_PLATFORM_CELLS) \
    kit      $::env(KIT_ECO_KIT_CELLS)]
set kit(tile_views) [dict create \
    platform $::env(KIT_ECO_PLATFORM_TILE) \
    kit      $::env(KIT_ECO_KIT_TILE)]
set kit(srams)      $::env(KIT_ECO_SRAMS)
set kit(sram_views) $::env(KIT_ECO_SRAM_VIEWS)

set kit(view_sets) {platform kit}
set kit(corners) {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C capacitance 1.12}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C capacitance 0.88}
}

# Setup is judged at the slow corner of each set, hold at the fast one
set kit(setup_corners) {platform_slow kit_slow}
set kit(hold_corners)  {platform_fast kit_fast}

# ============================================================================
# Marks of this ECO
# ============================================================================

proc mark_new {inst} {
    odb::dbBoolProperty_create $inst kit_closure 1
}

proc is_new {inst} {
    expr {[odb::dbBoolProperty_find $inst kit_closure] ne "NULL"}
}

# ============================================================================
# Views
# ============================================================================

# Four corners in one session, each view set at the slow and fast corner,
# or the one named in kit(only)
proc loaded_corners {} {
    global kit
    set names {}
    foreach set $kit(view_sets) {
        foreach {corner data} $kit(corners) {
            if {[info exists kit(only)] && $kit(only) ne "${set}_$corner"} continue
            lappend names ${set}_$corner
        }
    }
    if {![llength $names]} {
        error "no corner is named $kit(only)"
    }
    return $names
}

proc read_view_sets {} {
    global kit
    set names [loaded_corners]
    define_corners {*}$names
    foreach set $kit(view_sets) {
        foreach {corner data} $kit(corners) {
            if {"${set}_$corner" ni $names} continue
            set libs [list [dict get $kit(cell_views) $set]/sg13g2_stdcell_[dict get $data cells].lib]
            foreach sram $kit(srams) {
                lappend libs $kit(sram_views)/lib/${sram}_[dict get $data sram].lib
            }
            lappend libs [dict get $kit(tile_views) $set]/conv_tile_$corner.lib
            foreach lib $libs {
                if {![file exists $lib]} {
                    error "missing view $lib"
                }
                if {[llength $names] > 1} {
                    read_liberty -corner ${set}_$corner $lib
                } else {
                    read_liberty $lib
                }
            }
        }
    }
}

# ============================================================================
# Extraction
# ============================================================================

# OpenROAD's extraction of the stage's DEF, in a process of its own, scaled
# in capacitance for each corner as sign-off scales its own. It gives
# sign-off's slack to 0.1 ps, where the router's own extraction of the same
# layout reads the worst setup path 0.12 ns later.
proc extract_views {name} {
    global kit build platform
    set def $build/$name.def
    set typical $build/$name.typical.spef
    write_def $def
    set ::env(EXTRACT_LEFS) [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(FLOW_EXTRA_LEFS)]
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES) $platform/IHP_rcx_patterns.rules
    set ::env(EXTRACT_SPEF) $typical
    file delete $typical
    if {[catch {exec {*}$::env(KIT_ECO_EXTRACTOR) scripts/power/extract.tcl > $build/logs/$name.extract.log 2>@1}]
            || ![file exists $typical]} {
        error "extraction of $def failed, see $build/logs/$name.extract.log"
    }
    foreach {corner data} $kit(corners) {
        set source [open $typical]
        set target [open $build/$name.$corner.spef w]
        while {[gets $source line] >= 0} {
            if {$line eq "*C_UNIT 1 PF"} {
                set line "*C_UNIT [dict get $data capacitance] PF"
            }
            puts $target $line
        }
        close $source
        close $target
    }
    read_view_spefs $name
}

proc read_view_spefs {name} {
    global kit build
    set names [loaded_corners]
    foreach {corner data} $kit(corners) {
        foreach set $kit(view_sets) {
            if {"${set}_$corner" ni $names} continue
            if {[llength $names] > 1} {
                read_spef -corner ${set}_$corner $build/$name.$corner.spef
            } else {
                read_spef $build/$name.$corner.spef
            }
        }
    }
}

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the mean clock arrival, which needs the
# wires, so the parasitics are read before the constraints and again after
# them, as sign-off reads them.
proc read_mode {mode name} {
    set ::clock_tree_built 1
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    set ::env(FLOW_SDC) constraints/conv_top.$mode.sdc
    read_constraints
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    read_view_spefs $name
}

# ============================================================================
# Slack
# ============================================================================

proc worst_of {side corners} {
    tcl::mathfunc::min {*}[lmap corner $corners {worst_slack -$side -corner $corner}]
}

# One line of the worst slack of each corner
proc slack_line {} {
    global kit
    set parts {}
    foreach corner $kit(setup_corners) {
        lappend parts [format "setup %s %+.4f" $corner [worst_slack -max -corner $corner]]
    }
    foreach corner $kit(hold_corners) {
        lappend parts [format "hold %s %+.4f" $corner [worst_slack -min -corner $corner]]
    }
    join $parts ", "
}

proc end_pin {end} {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
        set pin [get_ports $end]
    }
    return $pin
}

proc slack_to {end corner} {
    get_property [lindex [find_timing_paths -path_delay max -corner $corner -to [end_pin $end]] 0] slack
}

# Setup endpoints below the margin at a corner, as {slack endpoint start}
proc ends_below {corner limit} {
    set found {}
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
        lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
    }
    return $found
}

proc report_path_to {end corner} {
    with_output_to_variable text {
        report_checks -path_delay max -corner $corner -to [end_pin $end] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4
    }
    return $text
}
