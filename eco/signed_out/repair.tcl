# ----------------------------------------------------------------------------
# repair.tcl  Setup and hold repair of the new cells on extracted wires
# ----------------------------------------------------------------------------

source eco/signed_out/common.tcl

load_corners 4_route
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

# The flow leaves scan_en free so that the shift paths get hold repair.
# Their setup is timed at the shift clock by sign-off's shift mode.
set_false_path -setup -from [get_ports scan_en]

set block  [ord::get_db_block]
set before [snapshot]
layers

# ============================================================================
# Repair
# ============================================================================

# The repairs aim at the start's own slack, so that no path through the
# new cells ends worse than the start's worst. Only new cells are sized,
# and only new and touched nets are buffered.
set source [open $build/1_patch.slack]
lassign [read $source] start_setup start_hold
close $source
set setup_margin [expr {max(0.0, $start_setup)}]
set hold_margin  [expr {max($flow(eco_hold_margin), $start_hold)}]

read_extraction 5_repair {slow fast}
set setup_before [worst_slack -max -corner slow]
set hold_before  [worst_slack -min -corner fast]

set repaired {}
set rerouted 0
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
    set insts_before [snapshot]
    set nets_before  [net_names]
    hold_start
    if {$setup_before < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin
    release_start
    set repaired [adopt $insts_before $nets_before]

    set fills [lift_fill]
    place_new
    set fill_removed [return_fill $fills]
    check_placement -verbose
    set rerouted [route_touched 5_repair_drc]
    read_extraction 5_repair {slow fast}
}

set antennas [check_antennas -report_file $build/reports/5_repair_antennas.txt]

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 5_repair
check_macros
checkpoint 5_repair

stage_figures 5_repair $before [list \
    [format "before: setup wns %.3f ns (slow), hold wns %.3f ns (fast); margins %.3f and %.3f ns from the start's slack" \
        $setup_before $hold_before $setup_margin $hold_margin] \
    "repair: [llength $repaired] cells added or changed by setup and hold repair" \
    "antennas: $antennas nets break the rules after routing" \
    "timing: extracted wires"] $rerouted
