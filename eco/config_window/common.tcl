# ----------------------------------------------------------------------------
# common.tcl  Settings and procedures of ECO config_window
# ----------------------------------------------------------------------------

# ECO kit_closure's procedures read the kit's views and extract as sign-off
# does; they bring ECO signed_out's with them.
source eco/kit_closure/common.tcl

# ============================================================================
# Settings
# ============================================================================

set config(start)        $::env(CONFIG_ECO_START)
set config(start_def)    $::env(CONFIG_ECO_START_DEF)
set config(start_chains) $::env(CONFIG_ECO_CHAINS)
set config(start_sdc)    $::env(CONFIG_ECO_SDC)
set config(spares)       $::env(CONFIG_ECO_SPARES)

set eco(prefix) config_window_

# Masks that the change must leave exactly as they are, and the layers
# that its wires may use
set config(held_layers)  {Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2}
set config(route_layers) {Metal1 Metal4}

# ============================================================================
# Change list
# ============================================================================

# One line a pin: spare instance, cell, pin, old net, new net ('open' for an
# unconnected output)
proc read_changes {file} {
    set changes {}
    set source [open $file]
    while {[gets $source line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 5} {
            error "unparsed line in $file: $line"
        }
        lappend changes $line
    }
    close $source
    if {![llength $changes]} {
        error "$file lists no change"
    }
    return $changes
}

# Nets whose pins a change list moves
proc changed_nets {changes} {
    set nets [dict create]
    foreach change $changes {
        lassign $change inst cell pin old new
        foreach name [list $old $new] {
            if {$name ne "open"} {
                dict set nets $name 1
            }
        }
    }
    return [dict keys $nets]
}

# Layers of a net's wire in the current database
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc write_report {stage lines} {
    set file [open $::build/reports/$stage.txt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}
