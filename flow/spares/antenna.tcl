# ----------------------------------------------------------------------------
# antenna.tcl  Antenna check, repair and routing until clean
# ----------------------------------------------------------------------------

source flow/spares/common.tcl

read_db $build/4_route.odb

set block  [ord::get_db_block]
set before [snapshot]
set prints [wire_prints]
layers
lassign $flow(signal_layers) bottom top

# ============================================================================
# Antennas
# ============================================================================

# The check runs on the last routes. Each round adds diodes where a net
# breaks the rule, legalizes them among locked start cells and spares, and
# routes their nets again, until the check is clean.
set rounds  0
set diodes  {}
set history {}
while {1} {
    set antennas [check_antennas -report_file $build/reports/5_antenna_$rounds.txt]
    lappend history $antennas
    if {!$antennas} break
    if {$rounds == $flow(antenna_iterations)} {
        error "$antennas nets still break the antenna rules after $rounds rounds of repair"
    }
    incr rounds

    set insts_before [snapshot]
    set nets_before  [net_names]
    set spares [lmap inst [new_cells] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        set inst
    }]
    global_route -start_incremental
    repair_antennas $flow(antenna_diode) -iterations $flow(antenna_iterations) \
        -ratio_margin $flow(antenna_margin)
    lappend diodes {*}[adopt $insts_before $nets_before]
    set fills [lift_fill]
    place_new
    return_fill $fills
    foreach inst $spares {
        $inst setPlacementStatus PLACED
    }
    foreach net [touched_nets] {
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
        -output_drc           $build/reports/5_antenna_drc_$rounds.rpt \
        -verbose              1
    untouch_all
}

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 5_antenna
set counts [changes $before]
if {[dict get $counts removed] || [dict get $counts resized] || [dict get $counts moved]
        || [dict get $counts new_moved] || [dict get $counts added] != [llength $diodes]} {
    error "5_antenna changed other cells than its [llength $diodes] diodes: $counts"
}
foreach inst $diodes {
    if {[master_of $inst] ne $flow(antenna_diode)} {
        error "5_antenna added [$inst getName] ([master_of $inst]), which is no diode"
    }
}
hold_start_cells 5_antenna $before
check_macros
checkpoint 5_antenna

set changed [changed_wires $prints]
write_report 5_antenna [list \
    "5_antenna: nets breaking the rules in each check [join $history {, }]; $rounds rounds of repair, [llength $diodes] diodes; wires of [llength $changed] nets changed"]
