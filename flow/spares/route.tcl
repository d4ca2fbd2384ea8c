# ----------------------------------------------------------------------------
# route.tcl  Incremental routing of the tie nets
# ----------------------------------------------------------------------------

source flow/spares/common.tcl

read_db $build/3_tie.odb

set block  [ord::get_db_block]
set before [snapshot]
set prints [wire_prints]
layers

# ============================================================================
# Routing
# ============================================================================

# The tie nets are new and have no wires, so the incremental global route
# adds their guides alone. The router may still move the wires of their
# neighbours, and those are counted below.
set touched  [llength [touched_nets]]
set routed   [route_touched 4_route_drc]
set antennas [check_antennas -report_file $build/reports/4_route_antennas.txt]

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 4_route
set counts [changes $before]
if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts resized]
        || [dict get $counts moved] || [dict get $counts new_moved]} {
    error "4_route changed cells: $counts"
}
hold_start_cells 4_route $before
check_macros
checkpoint 4_route

set changed [changed_wires $prints]
set others  [llength [lmap name $changed {if {[string match spare_* $name]} continue; set name}]]
write_report 4_route [list \
    "4_route: $routed of $touched touched nets routed; wires of [llength $changed] nets changed, $others of them start nets" \
    "antennas: $antennas nets break the rules after routing"]
