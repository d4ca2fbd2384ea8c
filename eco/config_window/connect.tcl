# ----------------------------------------------------------------------------
# connect.tcl  Reconnection of the spares by the change list
# ----------------------------------------------------------------------------

source eco/config_window/common.tcl

read_db $config(start)
set block  [ord::get_db_block]
set before [snapshot]
set changes [read_changes $build/1_plan.txt]

# ============================================================================
# Reconnection
# ============================================================================

foreach change $changes {
    lassign $change name cell pin old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [master_of $inst] ne $cell} {
        error "no cell $name ($cell) in the start"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "open" : [$net getName]}]
    if {$now ne $old} {
        error "$name/$pin is on $now, not on $old"
    }
    set target [$block findNet $new]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $new]
        $target setSigType SIGNAL
    }
    if {$net ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $target
}

# Every changed net is routed again whole, so its wire goes
set names [changed_nets $changes]
foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set drivers [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}]
    if {[llength $drivers] != 1} {
        error "net $name has [llength $drivers] drivers after the change"
    }
}

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 2_connect
set counts [changes $before]
if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts resized]
        || [dict get $counts moved] || [dict get $counts new_moved]} {
    error "2_connect changed cells: $counts"
}
set file [open $build/2_connect.nets w]
puts $file "# Nets that ECO config_window changes, routed again whole"
foreach name [lsort $names] {
    puts $file $name
}
close $file
checkpoint 2_connect
write_report 2_connect [list "2_connect: [llength $changes] pins reconnected, [llength $names] nets changed, no cell added, removed, resized or moved"]
