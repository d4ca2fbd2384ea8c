# ----------------------------------------------------------------------------
# place.tcl  Spare clusters created and legalized over fill
# ----------------------------------------------------------------------------

source flow/spares/common.tcl

read_db $spare(start)

set block  [ord::get_db_block]
set db     [ord::get_db]
set before [snapshot]
set points [read_plan $build/1_plan.txt]

# The start's cells, which the final stage holds the result to
write_cells $build/2_place.start $before

# ============================================================================
# Cells
# ============================================================================

# Each cluster is first laid out as a block of four rows around its grid
# point. Legalization then moves every cell to the nearest free sites.
set first_row   [[lindex [$block getRows] 0] getBBox]
set row_height  [expr {[$first_row yMax] - [$first_row yMin]}]
set block_width [ord::microns_to_dbu 20.0]

dict for {cluster point} $points {
    lassign $point x y
    set x0 [expr {[ord::microns_to_dbu $x] - $block_width / 2}]
    set y0 [expr {[ord::microns_to_dbu $y] - 2 * $row_height}]
    set offset 0
    set row 0
    foreach {name count} $spare(cells) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst_name [format "spare_%02d_%s_%d" $cluster [string map {sg13g2_ {}} $name] $index]
            if {[$block findInst $inst_name] ne "NULL"} {
                error "the start already holds $inst_name"
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            if {$offset + [$master getWidth] > $block_width} {
                set offset 0
                incr row
            }
            $inst setOrient R0
            $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_height}]
            $inst setPlacementStatus PLACED
            mark_spare $inst $cluster
            incr offset [$master getWidth]
        }
    }
}
global_connect

# ============================================================================
# Legalization
# ============================================================================

# Fill leaves while the spares are legalized among the locked start cells,
# and comes back where no spare took its sites
set fills   [lift_fill]
place_new
set removed [return_fill $fills]

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 2_place
hold_start_cells 2_place $before

# Each spare stands within reach of its grid point, on the rows and clear
# of every blockage
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set reach  [ord::microns_to_dbu $spare(reach)]
set spread {}
set faults {}
dict for {cluster insts} [spare_clusters] {
    set point [lmap value [dict get $points $cluster] {ord::microns_to_dbu $value}]
    set farthest 0
    foreach inst $insts {
        set gap [distance [center [$inst getBBox]] $point]
        set farthest [expr {max($farthest, $gap)}]
        if {$gap > $reach} {
            lappend faults "[$inst getName] stands [format %.1f [um $gap]] um from its grid point"
        }
        set box [$inst getBBox]
        foreach blockage $blockages {
            if {[$box xMin] < [$blockage xMax] && [$blockage xMin] < [$box xMax]
                    && [$box yMin] < [$blockage yMax] && [$blockage yMin] < [$box yMax]} {
                lappend faults "[$inst getName] lies in a blockage"
            }
        }
    }
    lappend spread [format "%02d %.1f" $cluster [um $farthest]]
}
if {[llength $faults]} {
    error "[llength $faults] spares out of place: [join [lrange $faults 0 9] {, }]"
}
check_placement -verbose

checkpoint 2_place

set counts [changes $before]
write_report 2_place [list \
    "2_place: [dict get $counts added] spares in [dict size $points] clusters; start cells resized [dict get $counts resized], moved [dict get $counts moved], removed [dict get $counts removed]; fill cells removed $removed" \
    "farthest cell from its grid point, by cluster (um): [join $spread {, }]"]
