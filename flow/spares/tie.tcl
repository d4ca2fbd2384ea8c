# ----------------------------------------------------------------------------
# tie.tcl  Every spare input tied low, eight loads a tie cell
# ----------------------------------------------------------------------------

source flow/spares/common.tcl

read_db $build/2_place.odb

set block  [ord::get_db_block]
set before [snapshot]

# ============================================================================
# Tie nets
# ============================================================================

# A cluster's input pins are taken from west to east and dealt to its tie
# cells, also from west to east, eight at a time. A cluster whose pins
# would put a ninth load on any tie cell stops the stage.
proc west_to_east {items} {
    lmap entry [lsort -integer -index 0 [lmap item $items {
        list [lindex [[$item getInst] getLocation] 0] $item
    }]] {lindex $entry 1}
}

set tie_nets 0
set faults {}
dict for {cluster insts} [spare_clusters] {
    set ties {}
    set pins {}
    foreach inst $insts {
        if {[is_tie $inst]} {
            lappend ties [$inst findITerm $spare(tie_pin)]
        } else {
            lappend pins {*}[input_pins $inst]
        }
    }
    set capacity [expr {[llength $ties] * $spare(tie_loads)}]
    if {[llength $pins] > $capacity} {
        lappend faults [format "cluster %02d has %d inputs and %d tie cells, so a tie cell would carry a load beyond its %d" \
            $cluster [llength $pins] [llength $ties] $spare(tie_loads)]
        continue
    }
    set pins [west_to_east $pins]
    set index 0
    foreach tie [west_to_east $ties] {
        set net [odb::dbNet_create $block [format "spare_%02d_low_%d" $cluster $index]]
        $tie connect $net
        foreach pin [lrange $pins [expr {$index * $spare(tie_loads)}] [expr {($index + 1) * $spare(tie_loads) - 1}]] {
            if {[$pin getNet] ne "NULL"} {
                error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is already on [[$pin getNet] getName]"
            }
            $pin connect $net
        }
        touch $net
        incr tie_nets
        incr index
    }
}
if {[llength $faults]} {
    error "[llength $faults] spare clusters need more tie cells: [join $faults {; }]"
}
global_connect

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 3_tie

# Every spare input is on a tie net of its own cluster, which a tie cell
# drives and which carries eight loads at most
set loads_seen {}
foreach net [$block getNets] {
    if {![string match spare_*_low_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
        error "[$net getName] has no tie cell as its driver"
    }
    set loads [llength [loads_of $net]]
    if {$loads > $spare(tie_loads)} {
        error "[$net getName] carries $loads loads, more than $spare(tie_loads)"
    }
    lappend loads_seen $loads
}
dict for {cluster insts} [spare_clusters] {
    foreach inst $insts {
        if {[is_tie $inst]} continue
        foreach pin [input_pins $inst] {
            set net [$pin getNet]
            if {$net eq "NULL" || ![string match [format "spare_%02d_low_*" $cluster] [$net getName]]} {
                error "[$inst getName]/[[$pin getMTerm] getName] is not tied low in its cluster"
            }
        }
    }
}
hold_start_cells 3_tie $before
set counts [changes $before]
if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts new_moved]} {
    error "3_tie changed cells: $counts"
}
checkpoint 3_tie

write_report 3_tie [list \
    "3_tie: $tie_nets tie nets with [tcl::mathfunc::max {*}$loads_seen] loads at most, [tcl::mathop::+ {*}$loads_seen] loads in all"]
