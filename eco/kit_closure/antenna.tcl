# ----------------------------------------------------------------------------
# antenna.tcl  Antenna check, repair and routing until clean
# ----------------------------------------------------------------------------

source eco/kit_closure/common.tcl

read_view_sets
read_db $build/4_route.odb

set block  [ord::get_db_block]
set before [snapshot]
layers
lassign $flow(signal_layers) bottom top

# ============================================================================
# Antennas
# ============================================================================

# The check runs on the last routes. Each round adds diodes where a net
# breaks the rule, legalizes them among locked start cells and routes
# their nets again, until the check is clean.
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
    global_route -start_incremental
    repair_antennas $flow(antenna_diode) -iterations $flow(antenna_iterations) \
        -ratio_margin $flow(antenna_margin)

    # The repair fills the gaps beside its diodes with fill and decap cells.
    # They are removed at once, because decap cells break M1.b and the final
    # stage lays plain fill.
    set gap_fill {}
    foreach inst [$block getInsts] {
        set master [master_of $inst]
        if {[dict exists $insts_before [$inst getName]]} continue
        if {[is_fill $master] || [string match sg13g2_decap_* $master]} {
            lappend gap_fill $inst
        }
    }
    foreach inst $gap_fill {
        odb::dbInst_destroy $inst
    }
    patch 5_antenna_round
    foreach inst [adopt $insts_before $nets_before] {
        lappend diodes [list [$inst getName] [master_of $inst]]
    }
    set fills [lift_fill]
    place_new
    return_fill $fills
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

# The rounds may add diodes and nothing else
set others [lmap item $diodes {
    lassign $item name master
    if {$master eq $flow(antenna_diode)} continue
    format "%s (%s)" $name $master
}]
if {[llength $others]} {
    error "5_antenna added or resized [llength $others] cells other than diodes: [join $others {, }]"
}
set counts [changes $before]
if {[dict get $counts removed] || [dict get $counts resized] || [dict get $counts moved]
        || [dict get $counts added] != [llength $diodes]} {
    error "5_antenna changed other cells than its [llength $diodes] diodes: $counts"
}
check_macros
checkpoint 5_antenna

set file [open $build/reports/5_antenna.txt w]
set line "5_antenna: nets breaking the rules in each check [join $history {, }]; $rounds rounds of repair, [llength $diodes] diodes"
puts $line
puts $file $line
close $file
