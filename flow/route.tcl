# ----------------------------------------------------------------------------
# route.tcl  Global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/corners.tcl

load_corners 5_2_cts
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set block [ord::get_db_block]
set db    [ord::get_db]
lassign $flow(signal_layers) bottom top

proc report_stage {stage parasitics} {
    set file $::build/reports/$stage.txt
    estimate_parasitics $parasitics
    report_worst_slack -max                                        > $file
    report_tns                                                    >> $file
    report_worst_slack -min                                       >> $file
    report_clock_skew -setup                                      >> $file
    report_design_area                                            >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay max -fields {slew cap fanout}       >> $file
    report_checks -path_delay min -group_path_count 5 -format end >> $file
    puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# ============================================================================
# Tile pin diodes
# ============================================================================

# A block whose abstract carries no antenna values gets a diode beside each
# of its inputs and beside each gate that one of its outputs drives.
set diode_master [$db findMaster $flow(antenna_diode)]
set diodes 0

proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master tile_antenna_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {[llength $flow(antenna_blocks)]} {
    foreach name $flow(antenna_blocks) {
        set tile [$block findInst $name]
        foreach iterm [$tile getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                add_diode $net {*}[center [$iterm getBBox]]
            } else {
                foreach load [$net getITerms] {
                    if {[$load getInst] eq $tile || ![$load isInputSignal]} continue
                    add_diode $net {*}[center [[$load getInst] getBBox]]
                }
            }
        }
    }
    global_connect
    detailed_placement
    check_placement -verbose
    puts "antennas: $diodes diodes beside the tiles' pins and the gates that the tiles drive"
}

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $bottom-$top -clock $bottom-$top
dict for {layer share} $flow(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/reports/6_1_congestion.rpt -verbose
report_stage 6_1_route -global_routing

# Hold into the SRAMs is repaired again on the global routes, where the
# level's settings ask for it
if {$flow(route_hold_margin) ne ""} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $flow(route_hold_margin)
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/6_1_congestion_repair.rpt
    report_stage 6_1_repair -global_routing
}

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $flow(antenna_diode) -iterations $flow(antenna_iterations) \
    -ratio_margin $flow(antenna_margin)
global_connect
detailed_placement
check_placement -verbose
set antennas [check_antennas -report_file $build/reports/6_1_antennas.txt]
puts "antennas: $antennas nets break the rules after repair on the global routes"

patch 6_1_global
checkpoint 6_1_global
report_stage 6_1_global -global_routing

if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "6_1_global"} {
    exit
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -output_drc           $build/reports/6_2_route_drc.rpt \
    -verbose              1

set antennas [check_antennas -report_file $build/reports/6_2_antennas.txt]
puts "antennas: $antennas nets break the rules after detailed routing"

# ============================================================================
# Crossing balance on the routed wires
# ============================================================================

# The tree stage balances the delayed clock on placement estimates, which
# put the crossing clock's tree later than the extracted wires do. Delay
# buffers at the delayed clock's root are taken out again, one at a time,
# until the extracted gap is under half a buffer. The buffer that the port
# drives stays as the port's buffer.
proc delay_chain {} {
    set port_net [[[ord::get_db_block] findBTerm $::flow(delayed_clock)] getNet]
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::flow(delay_name)_* [$inst getName]]} continue
        if {[[$inst findITerm A] getNet] eq $port_net} continue
        lappend chain [$inst getName]
    }
    lsort -dictionary $chain
}

proc buffer_delay {name} {
    expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}
}

if {$flow(delayed_clock) ne ""} {
    read_extraction 6_2_balance {slow fast}
    set first_gap [crossing_gap]
    set gap $first_gap
    set removed {}
    set step 0.0
    set chain [delay_chain]
    foreach name $chain {
        [$block findInst $name] setDoNotTouch 0
    }
    while {[llength $chain]} {
        set name [lindex $chain end]
        set step [buffer_delay $name]
        if {$gap >= -$step / 2} break

        set inst [$block findInst $name]
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        global_route -start_incremental
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        if {[$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
        global_route -end_incremental
        detailed_route \
            -bottom_routing_layer $bottom \
            -top_routing_layer    $top \
            -output_drc           $build/reports/6_2_balance_drc.rpt \
            -verbose              0
        read_extraction 6_2_balance {slow fast}
        lappend removed $name
        set gap [crossing_gap]
        set chain [delay_chain]
    }
    foreach name $chain {
        [$block findInst $name] setDoNotTouch 1
    }
    set balance [format "crossing: %s %.3f ns after %s on the routed wires, %.3f ns with %d buffers taken out, %.3f ns each" \
        $flow(crossing_clock) $first_gap $flow(delayed_clock) $gap [llength $removed] $step]
    puts $balance
    set file [open $build/reports/6_2_balance.txt w]
    puts $file $balance
    close $file

    set antennas [check_antennas -report_file $build/reports/6_2_antennas_balance.txt]
    puts "antennas: $antennas nets break the rules after the balance"
}

patch 6_2_route
check_macros
checkpoint 6_2_route
