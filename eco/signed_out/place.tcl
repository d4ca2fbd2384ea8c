# ----------------------------------------------------------------------------
# place.tcl  New cells placed, repair of the nets that gained loads
# ----------------------------------------------------------------------------

source eco/signed_out/common.tcl

load_corners 2_scan
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set block  [ord::get_db_block]
set before [snapshot]

# ============================================================================
# Placement
# ============================================================================

# The fill cells leave for the placement
set fills [lift_fill]

# The placer spreads the new cells from their first places among the
# locked start cells, at the top's density, and away from crowded routing.
# Placed at the median of their pins alone, the cones of the new registers
# stacked up in a crowded corner of the west band, and their routes there
# ran five to ten times their span.
set locked {}
foreach inst [$block getInsts] {
    if {[is_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
global_placement -skip_initial_place -density $flow(place_density) -routability_driven
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Repair
# ============================================================================

# Slew, capacitance and fanout of the new and touched nets, with every
# start cell and every other start net held
estimate_parasitics -placement
set insts_before [snapshot]
set nets_before  [net_names]
hold_start
repair_design
release_start
set repaired [adopt $insts_before $nets_before]
puts "repair: [llength $repaired] cells added on the new and touched nets"

# ============================================================================
# Legalization
# ============================================================================

set spread [dict create]
foreach inst [new_cells] {
    dict set spread $inst [$inst getLocation]
}
place_new

set farthest 0
set farthest_name ""
dict for {inst location} $spread {
    set step [distance $location [$inst getLocation]]
    if {$step > $farthest} {
        set farthest $step
        set farthest_name [$inst getName]
    }
}

set fill_removed [return_fill $fills]
check_placement -verbose

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 3_place
check_macros
check_supplies
checkpoint 3_place

estimate_parasitics -placement
stage_figures 3_place $before [list \
    "repair: [llength $repaired] cells added by the repair of slew, capacitance and fanout" \
    "fill: $fill_removed fill cells removed where new cells took their sites" \
    [format "legalization: new cells moved up to %.1f um from the placer's places (%s)" [ord::dbu_to_microns $farthest] $farthest_name] \
    "timing: placement estimates on every net"]
