# ----------------------------------------------------------------------------
# common.tcl  Settings and procedures of ECO signed_out
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/corners.tcl

# ============================================================================
# Settings
# ============================================================================

set eco(start)        $::env(ECO_START)
set eco(start_chains) $::env(ECO_CHAINS)

# New cells and nets carry the prefix, except new registers, which keep the
# new netlist's names so that equivalence pairs them by name.
set eco(prefix)       signed_out_

# Cells that hold state, and the data pins whose cones are compared
set eco(state_cells)    {sg13g2_*df* sg13g2_dl[hl]* sg13g2_*lgcp*}
set eco(register_cells) {sg13g2_*df*}
set eco(data_pins)    {D GATE}

# Buffers and inverters that synthesis and repair put on a net. Delay cells
# count as buffers.
set eco(buffers)      {sg13g2_buf_* sg13g2_dlygate*}
set eco(inverters)    {sg13g2_inv_*}

set eco(tie_cells)    {sg13g2_tiehi sg13g2_tielo}
set eco(port_buffer)  sg13g2_buf_1

# Nets with more pins than this do not pull a new cell toward them when the
# new cells are first placed.
set eco(seed_fanout)  16

# ============================================================================
# Cells and nets
# ============================================================================

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc is_state {master} {
    matches $master $::eco(state_cells)
}

proc is_register {master} {
    matches $master $::eco(register_cells)
}

# Cells added by the ECO carry a property, which the checkpoints keep
proc mark_new {inst} {
    odb::dbBoolProperty_create $inst signed_out 1
}

proc is_new {inst} {
    expr {[odb::dbBoolProperty_find $inst signed_out] ne "NULL"}
}

# A net whose pins changed loses its wires before the next routing
proc touch {net} {
    if {$net ne "NULL" && [odb::dbBoolProperty_find $net signed_out_pins] eq "NULL"} {
        odb::dbBoolProperty_create $net signed_out_pins 1
    }
}

proc is_touched {net} {
    expr {[odb::dbBoolProperty_find $net signed_out_pins] ne "NULL"}
}

proc touched_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        if {![is_touched $net]} continue
        set net
    }
}

proc untouch_all {} {
    foreach net [touched_nets] {
        odb::dbProperty_destroy [odb::dbBoolProperty_find $net signed_out_pins]
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_location {bterm} {
    center [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

# Names made from the new netlist's keep letters, digits and underscores
proc new_name {name} {
    set plain [string trim [regsub -all {[^A-Za-z0-9_]+} [string map {\\ {}} $name] _] _]
    return $::eco(prefix)$plain
}

proc plain_name {name} {
    string map {\\ {}} $name
}

# Instances and nets that a tool added get the prefix and the mark, and
# the nets of the new instances are touched
proc net_names {} {
    set names [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set names [$net getName] 1
    }
    return $names
}

proc touch_pins {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
        }
    }
}

proc adopt {insts_before nets_before} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $insts_before $name]} {
            if {[lindex [dict get $insts_before $name] 0] ne [master_of $inst]} {
                touch_pins $inst
                lappend changed $inst
            }
            continue
        }
        mark_new $inst
        if {![string match $::eco(prefix)* $name]} {
            $inst rename $::eco(prefix)$name
        }
        touch_pins $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set net_name [$net getName]
            if {![dict exists $nets_before $net_name] && ![string match $::eco(prefix)* $net_name]} {
                $net rename $::eco(prefix)$net_name
            }
        }
        lappend changed $inst
    }
    return $changed
}

# ============================================================================
# Stage figures
# ============================================================================

# Master, place and orientation of every instance, to count what a stage
# added, removed, resized and moved
proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc is_fill {master} {
    expr {$master in $::flow(fill_cells)}
}

# Resized and moved cells are counted apart for start and new cells: a
# start cell must never be either.
proc changes {before} {
    set counts [dict create added 0 removed 0 resized 0 moved 0 new_resized 0 new_moved 0 \
        fill_added 0 fill_removed 0]
    set now [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name   [$inst getName]
        set master [master_of $inst]
        dict set now $name 1
        set fill [expr {[is_fill $master] ? "fill_" : ""}]
        if {![dict exists $before $name]} {
            dict incr counts ${fill}added
            continue
        }
        set kind [expr {[is_new $inst] ? "new_" : ""}]
        lassign [dict get $before $name] old_master old_location old_orient
        if {$old_master ne $master} {
            dict incr counts ${kind}resized
        }
        if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
            dict incr counts ${kind}moved
        }
    }
    dict for {name state} $before {
        if {![dict exists $now $name]} {
            dict incr counts [expr {[is_fill [lindex $state 0]] ? "fill_removed" : "removed"}]
        }
    }
    return $counts
}

# One line of figures for the stage, into the log and the stage's report.
# The slacks are those of the parasitics last estimated or read.
proc stage_figures {stage before notes {rerouted ""}} {
    set counts [changes $before]
    set nets [expr {$rerouted eq "" ? "nets touched [llength [touched_nets]]" : "nets rerouted $rerouted"}]
    set line [format "%s: setup wns %.3f ns (slow), hold wns %.3f ns (fast); cells added %d, removed %d; start cells resized %d, moved %d; new cells resized %d, moved %d; fill removed %d, added %d; %s" \
        $stage [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
        [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
        [dict get $counts new_resized] [dict get $counts new_moved] \
        [dict get $counts fill_removed] [dict get $counts fill_added] $nets]
    set file [open $::build/reports/$stage.txt w]
    foreach text [concat [list $line] $notes] {
        puts $text
        puts $file $text
    }
    close $file
    start_unchanged $stage $before
}

proc start_unchanged {stage before} {
    set counts [changes $before]
    if {[dict get $counts resized] || [dict get $counts moved]} {
        error "$stage resized or moved start cells"
    }
}

# Pins that break the slew, capacitance or fanout limit, each with its
# check, from the timer's report
proc electrical_violators {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set check ""
    set found {}
    foreach line $lines {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
        if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
            if {$check eq ""} {
                error "unparsed line in $file: $line"
            }
            lappend found "$check $pin"
        }
    }
    lsort -unique $found
}

# ============================================================================
# Start cells held
# ============================================================================

# During repair every start instance, and every start net whose pins the ECO
# left alone, is held, so that only new cells are sized and only new or
# touched nets are buffered. Instances that were held before stay held.
proc hold_start {} {
    set block [ord::get_db_block]
    set ::held_instances {}
    foreach inst [$block getInsts] {
        if {[is_new $inst] || [$inst isDoNotTouch] || [is_fill [master_of $inst]]} continue
        $inst setDoNotTouch 1
        lappend ::held_instances $inst
    }
    set ::held_nets {}
    foreach net [$block getNets] {
        if {[is_touched $net] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
        set driver [driver_of $net]
        if {$driver ne "NULL" && [is_new [$driver getInst]]} continue
        $net setDoNotTouch 1
        lappend ::held_nets $net
    }
}

proc release_start {} {
    foreach inst $::held_instances {
        $inst setDoNotTouch 0
    }
    foreach net $::held_nets {
        $net setDoNotTouch 0
    }
}

# Start cells are locked while new cells are legalized, and the nets of
# the new cells that move are touched
proc place_new {} {
    set locked {}
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_new $inst]} {
            dict set places $inst [list [$inst getLocation] [$inst getOrient]]
            continue
        }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {inst place} $places {
        if {$place ne [list [$inst getLocation] [$inst getOrient]]} {
            touch_pins $inst
        }
    }
}

proc new_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![is_new $inst]} continue
        set inst
    }
}

# Fill cells leave while new cells are placed and come back, with their
# own names, where no new cell took their sites. New cells are looked up
# in bins of 20 um.
proc lift_fill {} {
    set fills {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill [master_of $inst]]} continue
        lappend fills [list [$inst getName] [master_of $inst] [$inst getLocation] [$inst getOrient] [$inst getSourceType]]
        odb::dbInst_destroy $inst
    }
    return $fills
}

proc return_fill {fills} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set bin_size [ord::microns_to_dbu 20]
    set bins [dict create]
    foreach inst [new_cells] {
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin_size}]} {$x <= [$box xMax] / $bin_size} {incr x} {
            dict lappend bins [list $x [expr {[$box yMin] / $bin_size}]] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set removed 0
    foreach fill $fills {
        lassign $fill name master location orient source
        set master [$db findMaster $master]
        lassign $location x0 y0
        set x1 [expr {$x0 + [$master getWidth]}]
        set y1 [expr {$y0 + [$master getHeight]}]
        set free 1
        foreach x [list [expr {$x0 / $bin_size}] [expr {$x1 / $bin_size}]] {
            set key [list $x [expr {$y0 / $bin_size}]]
            if {![dict exists $bins $key]} continue
            foreach box [dict get $bins $key] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            incr removed
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus PLACED
        $inst setSourceType $source
    }
    global_connect
    return $removed
}

# ============================================================================
# Routing
# ============================================================================

# Touched nets lose their wires inside an incremental global route, and the
# router then routes them again. Their marks are cleared once routed.
proc route_touched {report} {
    global flow build
    lassign $flow(signal_layers) bottom top
    global_route -start_incremental
    set rerouted 0
    foreach net [touched_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    global_connect
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -output_drc           $build/reports/$report.rpt \
        -verbose              1
    untouch_all
    return $rerouted
}

proc layers {} {
    lassign $::flow(signal_layers) bottom top
    set_routing_layers -signal $bottom-$top -clock $bottom-$top
    dict for {layer share} $::flow(layer_adjustments) {
        set_global_routing_layer_adjustment $layer $share
    }
}
