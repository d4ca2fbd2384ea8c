# ----------------------------------------------------------------------------
# repair.tcl  Setup repair of the listed paths on both view sets
# ----------------------------------------------------------------------------

source eco/kit_closure/common.tcl

read_view_sets
read_db $build/2_port.odb
extract_views 3_repair
read_mode func 3_repair

set block  [ord::get_db_block]
set before [snapshot]

# ============================================================================
# Paths and bounds
# ============================================================================

# The endpoints that the analysis listed under the margin, in either mode.
# The repair times the functional mode, and the final stage times both.
set listed {}
set source [open $build/1_analysis.endpoints]
while {[gets $source line] >= 0} {
    if {![regexp {^(func|shift) (\S+) } $line -> mode end]} {
        error "unparsed line in $build/1_analysis.endpoints: $line"
    }
    lappend listed $end
}
close $source

# No corner may lose setup or hold against the start. The repair aims the
# worse slow corner past the margin, with some slack in hand for the
# routes of the resized cells' pins.
set aim [expr {$kit(margin) + $kit(aim)}]
set floors [dict create]
foreach corner [loaded_corners] {
    foreach side {max min} {
        dict set floors $side $corner [worst_slack -$side -corner $corner]
    }
}
set start_violators [electrical_violators $build/reports/3_repair_start_electrical.txt]
puts "start: [slack_line]"

proc setup_score {} {
    worst_of max $::kit(setup_corners)
}

proc within_floors {} {
    foreach corner [loaded_corners] {
        foreach side {max min} {
            if {[worst_slack -$side -corner $corner] < [dict get $::floors $side $corner] - 1e-6} {
                return 0
            }
        }
    }
    return 1
}

# ============================================================================
# Candidate sizes
# ============================================================================

# Larger drives of the same function, which share the cell's pins, and
# which the flow may use
proc larger_sizes {master} {
    if {![regexp {^(sg13g2_.+)_(\d+)$} $master -> base drive]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {+ \\+} $base]_(\\d+)\$" $name -> other] || $other <= $drive} continue
        if {[matches $name $::flow(dont_use)]} continue
        lappend sizes [list $other $name]
    }
    lmap entry [lsort -unique -integer -index 0 $sizes] {lindex $entry 1}
}

# A cell grows to the right from its origin. It fits in place where only
# fill cells lie under its new outline inside its row.
proc row_neighbours {inst} {
    set box [$inst getBBox]
    set found {}
    foreach other [dict get $::row_cells [$box yMin]] {
        if {$other ne $inst} {
            lappend found $other
        }
    }
    return $found
}

proc fits_in_place {inst master} {
    set box   [$inst getBBox]
    set x0    [$box xMin]
    set x1    [expr {$x0 + [[[ord::get_db] findMaster $master] getWidth]}]
    if {$x1 > $::row_end} {
        return 0
    }
    foreach other [row_neighbours $inst] {
        if {[is_fill [master_of $other]]} continue
        set obox [$other getBBox]
        if {$x0 < [$obox xMax] && [$obox xMin] < $x1} {
            return 0
        }
    }
    return 1
}

set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    dict lappend row_cells [[$inst getBBox] yMin] $inst
}
set row_end [[$block getCoreArea] xMax]

# ============================================================================
# Greedy sizing
# ============================================================================

# Each round takes the worst path at the slow corner of either set, tries
# every larger size of every cell that drives a stage of it, and keeps the
# one that most raises the worse of the two corners' worst slack without
# lowering any floor. Clock cells, registers and clock gates stay as they
# are, and so does a cell that would have to move.
proc worst_path {} {
    set worst {}
    foreach corner $::kit(setup_corners) {
        foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack] {
            if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
    }
    return $worst
}

proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} continue
        if {[sta::is_clock $pin]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if { [$inst isBlock] || [is_state [master_of $inst]] || [$inst isDoNotTouch]} continue
        if {$inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}

set resized [dict create]
set skipped [dict create]
set rounds 0
set score [setup_score]
while {$score < $aim} {
    if {$rounds == $kit(rounds)} {
        error [format "setup still %.4f ns after %d rounds of sizing, short of %.3f ns" $score $rounds $aim]
    }
    incr rounds
    set path [worst_path]
    set best {}
    set best_score $score
    foreach inst [path_cells $path] {
        set name [$inst getName]
        set old  [master_of $inst]
        foreach size [larger_sizes $old] {
            if {![fits_in_place $inst $size]} {
                dict set skipped "$name $size" 1
                continue
            }
            replace_cell $name $size
            set trial [setup_score]
            if {$trial > $best_score + 1e-4 && [within_floors]} {
                set best [list $name $old $size]
                set best_score $trial
            }
            replace_cell $name $old
        }
    }
    if {![llength $best]} {
        error [format "no larger cell that fits in place raises the worst path to %s (%.4f ns), short of %.3f ns" \
            [get_full_name [get_property $path endpoint]] $score $aim]
    }
    lassign $best name old size
    replace_cell $name $size
    puts [format "round %d: %s %s -> %s, setup %.4f -> %.4f ns" $rounds $name $old $size $score $best_score]
    set score $best_score
    if {![dict exists $resized $name]} {
        dict set resized $name $old
    }
}
puts "repaired: [slack_line]"

# ============================================================================
# Placement
# ============================================================================

# The fill under each grown cell leaves, and the final stage fills the
# rows again. Every net of a resized cell is routed again.
set fill_removed 0
dict for {name old} $resized {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    foreach other [row_neighbours $inst] {
        if {![is_fill [master_of $other]]} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]} {
            odb::dbInst_destroy $other
            incr fill_removed
        }
    }
    touch_pins $inst
}
check_placement -verbose

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 3_repair

# Sizing may load a driver past its slew or capacitance limit
set violators [electrical_violators $build/reports/3_repair_electrical.txt]
set fresh [lmap item $violators {if {$item in $start_violators} continue; set item}]
if {[llength $fresh]} {
    error "[llength $fresh] pins break a slew, capacitance or fanout limit: [join $fresh {, }]"
}

# Only the cells of the sizing rounds changed
set counts [changes $before]
set count_resized [dict get $counts resized]
if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts moved]
        || $count_resized != [dict size $resized]} {
    error "3_repair changed other cells than its [dict size $resized] resized ones: $counts"
}

check_macros
checkpoint 3_repair

set file [open $build/3_repair.resized w]
dict for {name old} $resized {
    puts $file "$name $old [master_of [$block findInst $name]]"
}
close $file

set file [open $build/reports/3_repair.txt w]
foreach line [list \
    [format "3_repair: %d rounds, %d cells resized in place, %d fill cells removed; nets touched %d" \
        $rounds [dict size $resized] $fill_removed [llength [touched_nets]]] \
    "listed endpoints: [join $listed {, }]" \
    "slack: [slack_line]" \
    "sizes that would not fit in place: [join [dict keys $skipped] {, }]"] {
    puts $line
    puts $file $line
}
close $file
