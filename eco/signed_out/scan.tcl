# ----------------------------------------------------------------------------
# scan.tcl  Scan flops, chains, tree pins and port buffers
# ----------------------------------------------------------------------------

source eco/signed_out/common.tcl

load_corners 1_patch
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set block  [ord::get_db_block]
set db     [ord::get_db]
set core   [$block getCoreArea]
set before [snapshot]

proc location {inst} {
    center [$inst getBBox]
}

proc net_place {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        return [location [$driver getInst]]
    }
    port_location [lindex [$net getBTerms] 0]
}

proc fanout {net} {
    expr {[llength [loads_of $net]] + [llength [$net getBTerms]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ============================================================================
# Scan flops
# ============================================================================

# A flop and its scan twin differ in two pins, so the new flop is replaced
# by a new instance of the same name, as the floorplan stage does.
set new_flops {}
foreach inst [$block getInsts] {
    if {![is_new $inst] || ![dict exists $flow(scan_twins) [master_of $inst]]} continue
    set name     [$inst getName]
    set master   [master_of $inst]
    set location [$inst getLocation]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $flow(scan_twins) $master]] $name]
    mark_new $twin
    $twin setLocation {*}$location
    $twin setPlacementStatus PLACED
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    lappend new_flops $twin
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
puts "scan: [llength $new_flops] new flops replaced by their scan twins"

# ============================================================================
# Tree pins
# ============================================================================

# The nets below a source through buffers and inverters, each with its
# polarity against the source
proc tree_nets {root} {
    set found [list [list $root 0]]
    set queue [list [list $root 0]]
    set seen [dict create [$root getName] 1]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [loads_of $net] {
            set inst   [$iterm getInst]
            set master [master_of $inst]
            if {[matches $master $::eco(buffers)]} {
                set next_inverted $inverted
            } elseif {[matches $master $::eco(inverters)]} {
                set next_inverted [expr {!$inverted}]
            } else {
                continue
            }
            set next [output_net $inst]
            if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] 1
            lappend found [list $next $next_inverted]
            lappend queue [list $next $next_inverted]
        }
    }
    return $found
}

# A pin of a new flop joins the nearest net of its source's tree that has
# the source's polarity, reaches pins of the same kind on start cells, and
# has a load to spare. With none, a buffer of the leaf's kind is added on
# the parent of the nearest leaf, and its net is a leaf from then on.
set added_buffers {}
set added_leaves  {}
proc join_tree {iterm root pins} {
    global flow
    set here [center [[$iterm getInst] getBBox]]
    set best ""
    set best_distance 0
    set nearest_leaf ""
    set nearest_distance 0
    foreach item [tree_nets $root] {
        lassign $item net inverted
        if {$inverted} continue
        set kind [expr {[$net getName] in $::added_leaves}]
        foreach load [loads_of $net] {
            if {![is_new [$load getInst]] && [[$load getMTerm] getName] in $pins} {
                set kind 1
                break
            }
        }
        if {!$kind} continue
        set step [distance $here [net_place $net]]
        if {[fanout $net] < $flow(max_fanout) && ($best eq "" || $step < $best_distance)} {
            set best $net
            set best_distance $step
        }
        if {$nearest_leaf eq "" || $step < $nearest_distance} {
            set nearest_leaf $net
            set nearest_distance $step
        }
    }
    if {$best eq ""} {
        if {$nearest_leaf eq ""} {
            error "no net of [$root getName]'s tree reaches a [join $pins /] pin"
        }
        set best [split_leaf $nearest_leaf]
    }
    $iterm connect $best
    touch $best
    return $best
}

proc split_leaf {leaf} {
    global block added_buffers flow
    set driver [[driver_of $leaf] getInst]
    set parent [[$driver findITerm A] getNet]
    if {[fanout $parent] >= $flow(max_fanout)} {
        error "[$leaf getName] and its parent [$parent getName] have no load to spare"
    }
    set name $::eco(prefix)tree_buffer_[llength $added_buffers]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    mark_new $buffer
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    touch $parent
    lappend added_buffers $buffer
    lappend ::added_leaves [$net getName]
    return $net
}

# The patch stage left each clock and reset pin on its source's net. They
# all leave it first, so that the source's fanout counts only start pins.
# Tied pins keep their tie cells.
set pending {}
foreach inst $new_flops {
    foreach pin {CLK RESET_B} kind {{CLK GATE_N} {RESET_B}} {
        set iterm [$inst findITerm $pin]
        set root [$iterm getNet]
        set driver [driver_of $root]
        if {$driver ne "NULL" && [master_of [$driver getInst]] in $eco(tie_cells)} continue
        $iterm disconnect
        lappend pending [list $inst $pin $root $kind]
    }
}

set joined [dict create]
foreach item $pending {
    lassign $item inst pin root kind
    set net [join_tree [$inst findITerm $pin] $root $kind]
    dict lappend joined $pin "[$inst getName] on [$net getName]"
}
set enable_root [[$block findBTerm $flow(scan_enable)] getNet]
foreach inst $new_flops {
    set net [join_tree [$inst findITerm SCE] $enable_root [list SCE $flow(scan_enable)]]
    dict lappend joined SCE "[$inst getName] on [$net getName]"
}

# An added buffer stands at the middle of its loads
set buffer_notes {}
foreach buffer $added_buffers {
    set places [lmap load [loads_of [output_net $buffer]] {center [[$load getInst] getBBox]}]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    $buffer setLocation $x $y
    lappend buffer_notes "[$buffer getName] ([master_of $buffer]) on [[[$buffer findITerm A] getNet] getName], [llength $places] loads"
}
puts "tree pins: [llength $new_flops] new flops, [llength $added_buffers] buffers added"

# ============================================================================
# Clock domains
# ============================================================================

# Every flop hangs on one clock port through buffers, inverters and clock
# gates. Its domain is that port.
set domain_of_net [dict create]
foreach port $flow(scan_clocks) {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        dict set domain_of_net [$net getName] $port
        foreach iterm [loads_of $net] {
            set inst   [$iterm getInst]
            set master [master_of $inst]
            if {$master ne $flow(clock_gate) && ![matches $master $eco(buffers)] && ![matches $master $eco(inverters)]} continue
            set out [output_net $inst]
            if {$out ne "NULL" && ![dict exists $domain_of_net [$out getName]]} {
                lappend nets $out
            }
        }
    }
}

proc domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $::domain_of_net [$net getName]]} {
        error "[$inst getName] is clocked from none of $::flow(scan_clocks)"
    }
    dict get $::domain_of_net [$net getName]
}

# ============================================================================
# Chains
# ============================================================================

# The start's chain list, one element a line: a tile exit, a lockup latch
# or a flop
set chains [dict create]
set source [open $eco(start_chains)]
while {[gets $source line] >= 0} {
    if {![regexp {^(\d+) (\S+)$} $line -> chain element]} {
        error "unparsed line in $eco(start_chains): $line"
    }
    dict lappend chains $chain $element
}
close $source

proc is_first_stage {name} {
    foreach pair $::flow(synchronizers) {
        if {[regexp "^[string map {. \\.} [lindex $pair 0]]\\W" $name]} {
            return 1
        }
    }
    return 0
}

# The scan data pin that follows an element: the next flop's SCD, or the
# input of the scan output's port buffer. A lockup latch or a tile exit
# next gives none.
proc next_input {chain index} {
    global block chains flow
    set members [dict get $chains $chain]
    if {$index + 1 < [llength $members]} {
        set next [$block findInst [lindex $members [expr {$index + 1}]]]
        if {$next eq "NULL"} {
            return NULL
        }
        return [$next findITerm SCD]
    }
    set port [$block findBTerm [lindex $flow(scan_outputs) $chain]]
    [[driver_of [$port getNet]] getInst] findITerm A
}

# The element that drives a scan data pin through buffers and inverter
# pairs
proc scan_source {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst   [$driver getInst]
        set master [master_of $inst]
        if {[matches $master $::eco(inverters)]} {
            set inverted [expr {!$inverted}]
        } elseif {![matches $master $::eco(buffers)]} {
            return [expr {$inverted ? "NULL" : $inst}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A new flop goes between two neighbours of its own domain, or after the
# last flop of a chain that ends in its domain, where it adds the least
# wire. A synchronizer's first stage is never the element before it.
set stitched {}
foreach inst $new_flops {
    set clock [domain $inst]
    set here  [location $inst]
    set best ""
    set best_cost 0
    dict for {chain members} $chains {
        for {set index 0} {$index < [llength $members]} {incr index} {
            set name [lindex $members $index]
            set previous [$block findInst $name]
            if {$previous eq "NULL" || [$previous findITerm SCD] eq "NULL"} continue
            if {[domain $previous] ne $clock || [is_first_stage $name]} continue
            set next [next_input $chain $index]
            if {$next eq "NULL"} continue
            set next_inst [$next getInst]
            if {[$next_inst findITerm SCD] ne "NULL" && [domain $next_inst] ne $clock} continue
            set from [location $previous]
            set to   [location $next_inst]
            set cost [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $chain $index]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "no chain has a segment in [$inst getName]'s domain $clock"
    }
    lassign $best chain index

    # The new flop takes the scan data of the pin after it, hold buffers
    # included, and drives that pin.
    set next [next_input $chain $index]
    set previous [lindex [dict get $chains $chain] $index]
    if {[scan_source $next] ne [$block findInst $previous]} {
        error "[[$next getInst] getName]/[[$next getMTerm] getName] is not fed from $previous, as the chain list says"
    }
    set scan_net [$next getNet]
    [$inst findITerm SCD] connect $scan_net
    $next disconnect
    $next connect [[$inst findITerm Q] getNet]
    touch $scan_net
    touch [[$inst findITerm Q] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [$inst getName]]
    lappend stitched [format "%s into chain %d after %s, %.0f um more wire" \
        [$inst getName] $chain [lindex [dict get $chains $chain] $index] [ord::dbu_to_microns $best_cost]]
}

# No chain ends on a synchronizer's first stage
dict for {chain members} $chains {
    if {[is_first_stage [lindex $members end]]} {
        error "chain $chain ends on the synchronizer stage [lindex $members end]"
    }
}

set file [open $build/2_scan.chains w]
dict for {chain members} $chains {
    foreach element $members {
        puts $file "$chain $element"
    }
}
close $file

# ============================================================================
# Port buffers
# ============================================================================

# An input whose every load is new gains its first loads in the ECO. A
# buffer beside its pin takes them, as at placement.
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port_net [$bterm getNet]
    set loads [loads_of $port_net]
    if {![llength $loads]} continue
    set fresh 1
    foreach iterm $loads {
        if {![is_new [$iterm getInst]]} {
            set fresh 0
        }
    }
    if {!$fresh} continue

    set name [new_name input_[$bterm getName]]
    set master [$db findMaster $eco(port_buffer)]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    mark_new $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    lassign [port_location $bterm] x y
    $buffer setLocation [expr {max($x, [$core xMin])}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    touch $port_net
    touch $net
    lappend port_buffers "$name on [$bterm getName]"
}

# ============================================================================
# Checks and checkpoint
# ============================================================================

global_connect
patch 2_scan
check_macros
checkpoint 2_scan

estimate_parasitics -placement
set notes [list \
    "scan: [llength $new_flops] new flops as scan twins" \
    "port buffers: [join $port_buffers {, }]" \
    "tree buffers: [expr {[llength $buffer_notes] ? [join $buffer_notes {, }] : {none}}]" \
    "timing: placement estimates on every net, new cells at their first places"]
foreach line $stitched {
    lappend notes "chain: $line"
}
foreach pin {CLK RESET_B SCE} {
    if {[dict exists $joined $pin]} {
        foreach line [dict get $joined $pin] {
            lappend notes "$pin: $line"
        }
    }
}
stage_figures 2_scan $before $notes
