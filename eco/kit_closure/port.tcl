# ----------------------------------------------------------------------------
# port.tcl  First cell of s_axil_wdata[26] moved beside its pin
# ----------------------------------------------------------------------------

source eco/kit_closure/common.tcl

read_view_sets
read_db $kit(start)

set block  [ord::get_db_block]
set before [snapshot]

# The start's cells, which the final stage holds the result to
set file [open $build/2_port.start w]
dict for {name state} $before {
    puts $file [list $name {*}$state [is_state [lindex $state 0]]]
}
close $file

# ============================================================================
# The port's first cell
# ============================================================================

# Every other input of the top drives one delay cell at its pin, which hold
# repair made of its port buffer. ECO signed_out placed this one among the
# logic it feeds, so the chip's driver sees the whole wire. The cell moves
# beside the pin and keeps its delay, so that hold on the port's paths
# stays as it was.
set bterm [$block findBTerm $kit(port)]
if {$bterm eq "NULL"} {
    error "the top has no port $kit(port)"
}
set loads [loads_of [$bterm getNet]]
if {[llength $loads] != 1} {
    error "$kit(port) drives [llength $loads] pins, not one port buffer"
}
set inst   [[lindex $loads 0] getInst]
set master [[ord::get_db] findMaster [master_of $inst]]
if {![matches [master_of $inst] $eco(buffers)]} {
    error "$kit(port) drives [$inst getName] ([master_of $inst]), which is no buffer or delay cell"
}
set pin_place [port_location $bterm]
set old_place [center [$inst getBBox]]

# ============================================================================
# Free sites beside the pin
# ============================================================================

# Rows are tried nearest the pin first, and sites from the core's edge
# inward. A place is free where only fill cells lie.
set core   [$block getCoreArea]
set width  [$master getWidth]
set height [$master getHeight]
set reach  [ord::microns_to_dbu $kit(port_search)]

set nearby {}
foreach other [$block getInsts] {
    if {$other eq $inst || [is_fill [master_of $other]]} continue
    set box [$other getBBox]
    if {[$box xMin] > [$core xMin] + $reach || abs([$box yMin] - [lindex $pin_place 1]) > $reach} continue
    lappend nearby [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - [lindex $pin_place 1]) > $reach} continue
    lappend rows [list [expr {abs([$box yMin] + $height / 2 - [lindex $pin_place 1])}] $row]
}

set place {}
foreach entry [lsort -integer -index 0 $rows] {
    set row  [lindex $entry 1]
    set box  [$row getBBox]
    set site [$row getSpacing]
    set y0   [$box yMin]
    for {set x0 [$box xMin]} {$x0 + $width <= min([$box xMax], [$core xMin] + $reach)} {incr x0 $site} {
        set x1 [expr {$x0 + $width}]
        set y1 [expr {$y0 + $height}]
        set free 1
        foreach taken $nearby {
            lassign $taken bx0 by0 bx1 by1
            if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                set free 0
                break
            }
        }
        if {$free} {
            set place [list $x0 $y0 [$row getOrient]]
            break
        }
    }
    if {[llength $place]} break
}
if {![llength $place]} {
    error "no free place for [$inst getName] within $kit(port_search) um of $kit(port)"
}

# ============================================================================
# Move
# ============================================================================

lassign $place x0 y0 orient
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
set fill_removed 0
foreach other [$block getInsts] {
    if {![is_fill [master_of $other]]} continue
    set box [$other getBBox]
    if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
        odb::dbInst_destroy $other
        incr fill_removed
    }
}
$inst setOrient $orient
$inst setLocation $x0 $y0
touch_pins $inst
check_placement -verbose

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 2_port

set new_place [center [$inst getBBox]]
set reach_now [ord::dbu_to_microns [distance $pin_place $new_place]]
if {$reach_now > $kit(port_reach)} {
    error [format "%s stands %.1f um from %s, more than %.1f um" [$inst getName] $reach_now $kit(port) $kit(port_reach)]
}

set counts [changes $before]
if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts resized]
        || [dict get $counts moved] != 1} {
    error "2_port changed more than its port cell: $counts"
}
check_macros
checkpoint 2_port

set file [open $build/2_port.moved w]
puts $file [$inst getName]
close $file

set file [open $build/reports/2_port.txt w]
foreach line [list \
    [format "2_port: %s (%s) moved from %.1f to %.1f um from %s; %d fill cells removed; nets touched %d" \
        [$inst getName] [master_of $inst] [ord::dbu_to_microns [distance $pin_place $old_place]] $reach_now \
        $kit(port) $fill_removed [llength [touched_nets]]] \
    "moved: [$inst getName]"] {
    puts $line
    puts $file $line
}
close $file
