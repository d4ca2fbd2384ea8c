# ----------------------------------------------------------------------------
# plan.tcl  Grid points of the spare clusters
# ----------------------------------------------------------------------------

source flow/spares/common.tcl

read_db $spare(start)

set block [ord::get_db_block]

# ============================================================================
# Standard-cell area
# ============================================================================

# Rows by their bottom edge, each with its spans. Rows are already cut
# under every SRAM, tile and halo and in the plain channels between tiles.
set spans  [dict create]
set x_low  Inf
set y_low  Inf
set x_high -Inf
set y_high -Inf
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    set x_low  [expr {min($x_low, [$box xMin])}]
    set y_low  [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}

# Keep-outs, blockages and a halo around every SRAM and tile
set halo 0
if {[info exists flow(macro_halo)]} {
    set halo [ord::microns_to_dbu $flow(macro_halo)]
}
set excluded {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend excluded [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc on_rows {x y} {
    global spans y_low row_height
    set bottom [expr {$y_low + ($y - $y_low) / $row_height * $row_height}]
    if {![dict exists $spans $bottom]} {
        return 0
    }
    foreach span [dict get $spans $bottom] {
        lassign $span x0 x1
        if {$x >= $x0 && $x < $x1} {
            return 1
        }
    }
    return 0
}

proc is_free {x y} {
    foreach box $::excluded {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 0
        }
    }
    on_rows $x $y
}

# ============================================================================
# Units
# ============================================================================

# A unit is named by the first part of its registers' names. Up to 64 of
# its cells, spread over its list, stand for it when grids are compared.
set units [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![regexp {^([^.]+)\.} [$inst getName] -> unit]} continue
    dict lappend units $unit [center [$inst getBBox]]
}
dict for {unit places} $units {
    set step [expr {max(1, [llength $places] / 64)}]
    dict set units $unit [lmap {index} [lsearch -all $places *] {
        if {$index % $step} continue
        lindex $places $index
    }]
}

# Distance from each unit to the clusters: the median over its cells of
# the distance to the nearest cluster
proc unit_distances {points} {
    set distances [dict create]
    dict for {unit places} $::units {
        set gaps [lsort -real [lmap place $places {
            tcl::mathfunc::min {*}[lmap point $points {distance $place $point}]
        }]]
        dict set distances $unit [lindex $gaps [expr {[llength $gaps] / 2}]]
    }
    return $distances
}

# ============================================================================
# Grid
# ============================================================================

# The rows' extent is cut into columns and rows of equal pitch, with a
# pitch ratio between 1:2 and 2:1, and a cluster stands at the same place in
# each cell of that grid wherever it falls on free rows. The place within
# the cell goes in tenths of the pitch. Of the grids that give exactly the
# planned count, the one whose farthest unit is nearest is taken, so that
# narrow strips of logic beside the SRAMs get their clusters too.
set width  [expr {$x_high - $x_low}]
set height [expr {$y_high - $y_low}]
set best {}
for {set columns 1} {$columns <= 4 * $spare(clusters)} {incr columns} {
    for {set rows 1} {$rows <= 4 * $spare(clusters)} {incr rows} {
        if {$columns * $rows < $spare(clusters) || $columns * $rows > 4 * $spare(clusters)} continue
        set pitch_x [expr {$width / double($columns)}]
        set pitch_y [expr {$height / double($rows)}]
        if {abs(log($pitch_x / $pitch_y)) > log(2.0)} continue
        for {set phase_x 1} {$phase_x <= 9} {incr phase_x} {
            for {set phase_y 1} {$phase_y <= 9} {incr phase_y} {
                set points {}
                for {set j 0} {$j < $rows} {incr j} {
                    for {set i 0} {$i < $columns} {incr i} {
                        set x [expr {round($x_low + ($i + $phase_x / 10.0) * $pitch_x)}]
                        set y [expr {round($y_low + ($j + $phase_y / 10.0) * $pitch_y)}]
                        if {[is_free $x $y]} {
                            lappend points [list $x $y]
                        }
                    }
                }
                if {[llength $points] != $spare(clusters)} continue
                set worst [tcl::mathfunc::max {*}[dict values [unit_distances $points]]]
                if {$best eq "" || $worst < [lindex $best 0]} {
                    set best [list $worst $columns $rows $phase_x $phase_y $pitch_x $pitch_y $points]
                }
            }
        }
    }
}
if {$best eq ""} {
    error "no grid of 1:2 to 2:1 places exactly $spare(clusters) clusters on free rows"
}
lassign $best worst columns rows phase_x phase_y pitch_x pitch_y points

set distances [unit_distances $points]
set unit_lines {}
set far {}
foreach unit [lsort -dictionary [dict keys $distances]] {
    set gap [um [dict get $distances $unit]]
    lappend unit_lines [format "unit %-24s half its cells within %6.1f um of a cluster" $unit $gap]
    if {$gap > $spare(unit_reach)} {
        lappend far $unit
    }
}

# ============================================================================
# Plan file
# ============================================================================

set file [open $build/1_plan.txt w]
puts $file "# $spare(clusters) clusters on a grid of $columns columns and $rows rows, pitch [format {%.2f x %.2f} [um $pitch_x] [um $pitch_y]] um"
set cluster 0
foreach point $points {
    lassign $point x y
    puts $file [format "cluster %02d at %.2f %.2f um" $cluster [um $x] [um $y]]
    incr cluster
}
close $file

write_report 1_plan [concat [list \
    [format "1_plan: %d clusters on a grid of %d columns and %d rows, pitch %.2f x %.2f um, at %.1f and %.1f of each pitch, over rows spanning %.2f x %.2f um" \
        $spare(clusters) $columns $rows [um $pitch_x] [um $pitch_y] [expr {$phase_x / 10.0}] [expr {$phase_y / 10.0}] \
        [um $width] [um $height]] \
    "excluded: [llength $excluded] blockages, SRAMs and tiles with a halo of [um $halo] um"] $unit_lines]

if {[llength $far]} {
    error "[llength $far] units have half their cells farther than $spare(unit_reach) um from every cluster: [join $far {, }]"
}
