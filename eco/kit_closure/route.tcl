# ----------------------------------------------------------------------------
# route.tcl  Incremental routing of the touched nets
# ----------------------------------------------------------------------------

source eco/kit_closure/common.tcl

read_view_sets
read_db $build/3_repair.odb

set before [snapshot]
layers

# ============================================================================
# Routing
# ============================================================================

set touched  [llength [touched_nets]]
set rerouted [route_touched 4_route_drc]
set antennas [check_antennas -report_file $build/reports/4_route_antennas.txt]

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 4_route
set counts [changes $before]
if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts resized] || [dict get $counts moved]} {
    error "4_route changed cells: $counts"
}
check_macros
checkpoint 4_route

set file [open $build/reports/4_route.txt w]
foreach line [list \
    "4_route: nets rerouted $rerouted of $touched touched" \
    "antennas: $antennas nets break the rules after routing"] {
    puts $line
    puts $file $line
}
close $file
