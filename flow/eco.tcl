# ----------------------------------------------------------------------------
# eco.tcl  Hold repair on the extracted routed layout
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/corners.tcl

# Hold is judged at the fast corner alone, as sign-off does. With the slow
# corner loaded as well, the extracted clock arrivals at the fast corner came
# out up to 1 ns late and showed misses that sign-off did not find.
define_corners fast
read_liberty -corner fast $platform/lib/[dict get $flow(corner_libs) fast].lib
set fast_libs [expr {[info exists ::env(FLOW_FAST_LIBS)] ? $::env(FLOW_FAST_LIBS) : $::env(FLOW_EXTRA_LIBS)}]
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/6_2_route.odb
set ::clock_tree_built 1
if {[info commands read_level_constraints] ne ""} {
    read_level_constraints
} else {
    read_flow_constraints
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $flow(signal_layers) bottom top

proc hold_slack {} {
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules -for_timing
    worst_slack -min
}

# ============================================================================
# Hold
# ============================================================================

# The repair on the global routes keeps only a small margin, because a large
# one buys thousands of buffers. Misses that the real wires show are mended
# here, on extracted parasitics.
set before [hold_slack]
set added {}
if {$before < $flow(eco_hold_margin)} {
    set old [dict create]
    foreach inst [$block getInsts] {
        dict set old [$inst getName] [$inst getPlacementStatus]
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin $flow(eco_hold_margin)

    # Only the new cells move while they are legalized
    foreach inst [$block getInsts] {
        if {[dict exists $old [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend added $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old $name] && [dict get $old $name] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # The nets of the new cells are routed again
    set nets [dict create]
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    global_connect

    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -output_drc           $build/reports/6_3_eco_drc.rpt \
        -verbose              1
}
set after [hold_slack]

set antennas [check_antennas -report_file $build/reports/6_3_antennas.txt]
if {$antennas} {
    error "$antennas nets break the antenna rules after the repair"
}

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 6_3_eco
check_macros
checkpoint 6_3_eco

set area 0
foreach inst $added {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set file [open $build/reports/6_3_eco.txt w]
foreach line [list \
        [format "hold wns before %.3f ns, after %.3f ns, margin %.3f ns" $before $after $flow(eco_hold_margin)] \
        [format "hold buffers added %d, %.0f um2" [llength $added] $area] \
        [format "setup wns %.3f ns at the fast corner" [worst_slack -max]]] {
    puts "6_3_eco: $line"
    puts $file $line
}
close $file
