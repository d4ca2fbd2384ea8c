# ----------------------------------------------------------------------------
# antenna.tcl  Antenna check, repair and routing until clean
# ----------------------------------------------------------------------------

source eco/signed_out/common.tcl

load_corners 5_repair
source $platform/setRC.tcl
set_dont_use $flow(dont_use)
set_false_path -setup -from [get_ports scan_en]

set block  [ord::get_db_block]
set before [snapshot]
layers
lassign $flow(signal_layers) bottom top

# ============================================================================
# Antennas
# ============================================================================

# The repairs after the first routing rerouted nets, so the check runs on
# the last routes. Each round adds diodes where a net breaks the rule,
# places them among locked start cells and routes their nets again.
set rounds   0
set diodes   {}
set rerouted 0
set history  {}
while {1} {
    set antennas [check_antennas -report_file $build/reports/6_antenna_$rounds.txt]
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
    lappend diodes {*}[adopt $insts_before $nets_before]
    set fills [lift_fill]
    place_new
    return_fill $fills
    foreach net [touched_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    global_connect
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -output_drc           $build/reports/6_antenna_drc_$rounds.rpt \
        -verbose              1
    untouch_all
}

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 6_antenna
check_macros
checkpoint 6_antenna

read_extraction 6_antenna {slow fast}
stage_figures 6_antenna $before [list \
    "antennas: nets breaking the rules in each check [join $history {, }]; $rounds rounds of repair, [llength $diodes] diodes" \
    [format "timing: extracted wires, setup tns %.3f ns (slow)" [total_negative_slack -max -corner slow]]] $rerouted
