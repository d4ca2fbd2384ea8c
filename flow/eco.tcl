# ----------------------------------------------------------------------------
# eco.tcl  Setup and hold repair on the extracted routed layout
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/corners.tcl

# Both corners are loaded, so that the hold repair keeps the slow corner's
# setup slack. On the extracted wires, read as sign-off reads them, the
# setup slack of the routed top came within 6 ps of sign-off's.
load_corners 6_2_route

# The flow leaves scan_en free so that the shift paths get hold repair.
# Their setup is timed at the shift clock by sign-off's shift mode, so the
# repair does not chase it at the functional period.
set_false_path -setup -from [get_ports scan_en]

source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $flow(signal_layers) bottom top

proc slacks {} {
    list [worst_slack -max -corner slow] [worst_slack -min -corner fast]
}

# ============================================================================
# Repair
# ============================================================================

# The repairs on the global routes keep only small margins, because large
# ones buy thousands of buffers. Misses that the real wires show are mended
# here.
read_extraction 6_3_eco {slow fast}
lassign [slacks] setup_before hold_before
set added {}
set changed {}
if {$setup_before < 0 || $hold_before < $flow(eco_hold_margin)} {
    set old [dict create]
    foreach inst [$block getInsts] {
        dict set old [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    if {$setup_before < 0} {
        repair_timing -setup -setup_margin 0
        # An input whose buffer setup repair took out gets one again (see
        # place.tcl)
        buffer_ports -inputs
    }
    repair_timing -hold -hold_margin $flow(eco_hold_margin)

    # Only new and resized cells move while they are legalized
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old $name]} {
            lappend added $inst
        } elseif {[lindex [dict get $old $name] 1] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old $name] && [lindex [dict get $old $name] 0] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # The nets of the new and resized cells are routed again
    set nets [dict create]
    foreach inst [concat $added $changed] {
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
    read_extraction 6_3_eco {slow fast}
}
lassign [slacks] setup_after hold_after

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
        [format "setup wns before %.3f ns, after %.3f ns at the slow corner" $setup_before $setup_after] \
        [format "hold wns before %.3f ns, after %.3f ns at the fast corner, margin %.3f ns" $hold_before $hold_after $flow(eco_hold_margin)] \
        [format "cells added %d, %.0f um2; cells resized %d" [llength $added] $area [llength $changed]]] {
    puts "6_3_eco: $line"
    puts $file $line
}
close $file
