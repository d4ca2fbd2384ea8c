# ----------------------------------------------------------------------------
# patch.tcl  New and changed registers' cones copied, dead gates swept
# ----------------------------------------------------------------------------

source eco/signed_out/common.tcl

read_corners
read_db $eco(start)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set block  [ord::get_db_block]
set db     [ord::get_db]
set before [snapshot]
interp recursionlimit {} 20000

# The start's slack on its extracted wires is the mark that the ECO's
# repairs must keep.
read_extraction 1_start {slow fast}
set start_setup [worst_slack -max -corner slow]
set start_hold  [worst_slack -min -corner fast]
set file [open $build/1_patch.slack w]
puts $file [list $start_setup $start_hold]
close $file
set start_violators [electrical_violators $build/reports/1_start_electrical.txt]
set file [open $build/1_patch.violators w]
foreach item $start_violators {
    puts $file $item
}
close $file

# ============================================================================
# New netlist
# ============================================================================

# The connection list holds every port and cell of the new netlist, with
# the nets on each cell's pins.
set new_master [dict create]
set new_pins   [dict create]
set new_driver [dict create]
set new_ports  [dict create]
set outputs    [dict create]

proc output_pins {master} {
    global outputs db
    if {![dict exists $outputs $master]} {
        set pins {}
        foreach mterm [[$db findMaster $master] getMTerms] {
            if {[$mterm getIoType] in {OUTPUT INOUT} && [$mterm getSigType] ni {POWER GROUND}} {
                lappend pins [$mterm getName]
            }
        }
        dict set outputs $master $pins
    }
    dict get $outputs $master
}

proc is_block {master} {
    [$::db findMaster $master] isBlock
}

set source [open $::env(ECO_CONNECTIONS)]
while {[gets $source line] >= 0} {
    switch [lindex $line 0] {
        port {
            lassign $line - name direction net
            dict set new_ports $name $direction
            if {$direction eq "INPUT"} {
                dict set new_driver $net [list port $name]
            }
        }
        cell {
            lassign $line - name master pins
            if {[$db findMaster $master] eq "NULL"} {
                error "the new netlist's $name is a $master, which no view holds"
            }
            dict set new_master $name $master
            dict set new_pins $name $pins
            foreach {pin net} $pins {
                if {$pin in [output_pins $master]} {
                    dict set new_driver $net [list cell $name $pin]
                }
            }
        }
        default {
            error "unparsed line in $::env(ECO_CONNECTIONS): $line"
        }
    }
}
close $source

# ============================================================================
# Fan-in of every register in both netlists
# ============================================================================

# The support of a net is the set of registers, ports, clock gates and
# macro or tile pins that its combinational fan-in reaches. Constants
# reach none.
set new_support   [dict create]
set start_support [dict create]

proc boundary {name pin master} {
    if {[is_state $master]} {
        return $name
    }
    return $name/$pin
}

proc support_in_new {net} {
    global new_support new_driver new_master new_pins
    if {[dict exists $new_support $net]} {
        return [dict get $new_support $net]
    }
    set result {}
    if {[dict exists $new_driver $net]} {
        lassign [dict get $new_driver $net] kind name pin
        if {$kind eq "port"} {
            set result [list $name]
        } else {
            set master [dict get $new_master $name]
            if {[is_state $master] || [is_block $master]} {
                set result [list [boundary $name $pin $master]]
            } else {
                set reached {}
                dict for {input input_net} [dict get $new_pins $name] {
                    if {$input ni [output_pins $master]} {
                        lappend reached {*}[support_in_new $input_net]
                    }
                }
                set result [lsort -unique $reached]
            }
        }
    }
    dict set new_support $net $result
    return $result
}

proc support_in_start {net} {
    global start_support
    set key [$net getName]
    if {[dict exists $start_support $key]} {
        return [dict get $start_support $key]
    }
    set result {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list [$bterm getName]]
        }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst   [$driver getInst]
        set master [master_of $inst]
        if {[is_state $master] || [$inst isBlock]} {
            set result [list [boundary [$inst getName] [[$driver getMTerm] getName] $master]]
        } else {
            set reached {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
                set input_net [$iterm getNet]
                if {$input_net ne "NULL"} {
                    lappend reached {*}[support_in_start $input_net]
                }
            }
            set result [lsort -unique $reached]
        }
    }
    dict set start_support $key $result
    return $result
}

# Registers of the new netlist that the start lacks are new, and a start
# register that the new netlist lacks is an error.
set new_registers {}
set registers {}
dict for {name master} $new_master {
    if {![is_register $master]} continue
    if {[$block findInst $name] eq "NULL"} {
        lappend new_registers $name
    } else {
        lappend registers $name
    }
}
set lost {}
foreach inst [$block getInsts] {
    if {[is_register [master_of $inst]] && ![dict exists $new_master [$inst getName]]} {
        lappend lost [$inst getName]
    }
}
if {[llength $lost]} {
    error "[llength $lost] start registers are not in the new netlist: [join [lrange $lost 0 9] {, }]"
}

# Ports that the start leaves unread
set unread {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
        lappend unread [$bterm getName]
    }
}

# Every data pin of a register, clock gate, macro and tile, and every
# output port, is an endpoint. One whose fan-in reaches a new register or
# an unread port has changed. Any other endpoint must reach no source in
# the new netlist that it did not reach in the start. Synthesis may drop a
# redundant source of unchanged logic, so a source lost is only counted.
set reason_sources [concat $new_registers $unread]
set changed {}
set other_changed {}
set gaining {}
set losing 0

proc compare {label new_net start_net} {
    global reason_sources gaining losing
    set in_new [support_in_new $new_net]
    foreach item $in_new {
        if {$item in $reason_sources} {
            return 1
        }
    }
    set in_start [expr {$start_net eq "NULL" ? {} : [support_in_start $start_net]}]
    set gained [lmap item $in_new {if {$item in $in_start} continue; set item}]
    if {[llength $gained]} {
        lappend gaining "$label reaches [join $gained { }]"
    }
    if {[llength $in_start] > [llength $in_new] - [llength $gained]} {
        incr losing
    }
    return 0
}

dict for {name master} $new_master {
    if {$name in $new_registers} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    dict for {pin net} [dict get $new_pins $name] {
        if {[is_state $master]} {
            if {$pin ni $eco(data_pins)} continue
        } elseif {![is_block $master] || $pin in [output_pins $master]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {[compare $name/$pin $net [$iterm getNet]]} {
            if {[is_register $master] && $pin eq "D"} {
                lappend changed $name
            } else {
                lappend other_changed $name/$pin
            }
        }
    }
}
dict for {name direction} $new_ports {
    if {$direction ne "OUTPUT"} continue
    if {[compare $name $name [[$block findBTerm $name] getNet]]} {
        lappend other_changed $name
    }
}
if {[llength $other_changed]} {
    error "endpoints other than register data pins changed: [join $other_changed {, }]"
}
if {[llength $gaining]} {
    error "[llength $gaining] endpoints reach new sources without reaching a new register or an unread port: [join [lrange $gaining 0 9] {; }]"
}
set fan_in "registers: [llength $new_registers] new, [llength $changed] changed, [llength $registers] in both netlists; $losing unchanged endpoints lost a redundant source in synthesis"
puts $fan_in

# ============================================================================
# Registers against the list
# ============================================================================

# Each line of the list gives a kind, a register and the reason. The first
# line that matches a register gives its kind, and every line must match.
proc register_name {name} {
    regsub {\$_.*$} [plain_name $name] {}
}

proc glob_of {pattern} {
    string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern
}

set list_lines {}
set source [open $env(ECO_REGISTERS)]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(new|changed)\s+(\S+)\s+(\S.*)$} $line -> kind pattern reason]} {
        error "unparsed line in $env(ECO_REGISTERS): $line"
    }
    lappend list_lines [list $kind $pattern [glob_of $pattern] 0]
}
close $source

set found [dict create]
foreach name $new_registers {
    dict set found [register_name $name] new
}
foreach name $changed {
    dict set found [register_name $name] changed
}

set faults {}
foreach name [concat $new_registers $registers] {
    set plain [register_name $name]
    set listed ""
    for {set index 0} {$index < [llength $list_lines]} {incr index} {
        if {[string match [lindex $list_lines $index 2] $plain]} {
            set listed [lindex $list_lines $index 0]
            lset list_lines $index 3 [expr {[lindex $list_lines $index 3] + 1}]
            break
        }
    }
    set kind [expr {[dict exists $found $plain] ? [dict get $found $plain] : ""}]
    if {$kind ne $listed} {
        lappend faults "$plain is [expr {$kind eq {} ? {unchanged} : $kind}] but listed as [expr {$listed eq {} ? {unchanged} : $listed}]"
    }
}
foreach line $list_lines {
    if {![lindex $line 3]} {
        lappend faults "the list's [lindex $line 0] [lindex $line 1] matches no register"
    }
}
if {[llength $faults]} {
    error "registers against $env(ECO_REGISTERS): [join $faults {; }]"
}
puts "registers: the [dict size $found] registers found match the list"

# ============================================================================
# Cones
# ============================================================================

# The combinational fan-in of each new register and of each changed
# register's data pin, up to registers, ports, macros and tile pins
set cone [dict create]
proc collect {net} {
    global cone new_driver new_master new_pins
    if {![dict exists $new_driver $net]} return
    lassign [dict get $new_driver $net] kind name
    if {$kind eq "port" || [dict exists $cone $name]} return
    set master [dict get $new_master $name]
    if {[is_state $master] || [is_block $master] || [is_kept $name $net]} return
    dict set cone $name $master
    dict for {pin input_net} [dict get $new_pins $name] {
        if {$pin ni [output_pins $master]} {
            collect $input_net
        }
    }
}

# A gate that the RTL instantiates keeps its name in both netlists. Where
# its fan-in is unchanged it is a boundary as well, so that the reset
# selects of the synchronizers are not copied for the synchronous clears.
proc is_kept {name net} {
    global block new_master reason_sources
    if {[regexp {^_\d+_$} $name]} {
        return 0
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    if {[regsub {_\d+$} [master_of $inst] {}] ne [regsub {_\d+$} [dict get $new_master $name] {}]} {
        return 0
    }
    foreach item [support_in_new $net] {
        if {$item in $reason_sources} {
            return 0
        }
    }
    return 1
}

foreach name [concat $new_registers $changed] {
    collect [dict get [dict get $new_pins $name] D]
}

# ============================================================================
# Copy
# ============================================================================

# Gates that drive nothing in the start are counted before the edit, so
# that the sweep below leaves them alone.
proc is_dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} {
            return 0
        }
    }
    expr {$outputs > 0}
}

set already_dead [dict create]
foreach inst [$block getInsts] {
    if {[is_dead $inst]} {
        dict set already_dead [$inst getName] 1
    }
}

set created_nets [dict create]
set ties 0
set gained {}

# The start net that stands for a net of the new netlist: the copy's own
# net, or the start net on the same register output, macro or tile pin, or
# the buffered net of the same input port
proc start_net {net} {
    global block new_driver new_master created_nets
    if {[dict exists $created_nets $net]} {
        return [dict get $created_nets $net]
    }
    if {![dict exists $new_driver $net]} {
        error "net $net of the new netlist has no driver"
    }
    lassign [dict get $new_driver $net] kind name pin
    if {$kind eq "port"} {
        set port_net [[$block findBTerm $name] getNet]
        set loads [loads_of $port_net]
        if {[llength $loads] == 1 && [matches [master_of [[lindex $loads 0] getInst]] $::eco(buffers)]} {
            set buffer [[lindex $loads 0] getInst]
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
        return $port_net
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name drives $net in the new netlist and is not in the start"
    }
    set iterm [$inst findITerm $pin]
    set start [$iterm getNet]
    if {$start eq "NULL"} {
        set start [odb::dbNet_create $block [new_name $name/$pin]]
        $iterm connect $start
    }
    return $start
}

# A clock or reset pin joins its source's net for now: the named cell or
# port that the new netlist reaches through buffers
proc source_net {net} {
    global new_driver new_master new_pins
    set inverted 0
    while {1} {
        lassign [dict get $new_driver $net] kind name pin
        if {$kind eq "port"} break
        set master [dict get $new_master $name]
        if {[matches $master $::eco(buffers)]} {
            set net [dict get [dict get $new_pins $name] A]
        } elseif {[matches $master $::eco(inverters)]} {
            set net [dict get [dict get $new_pins $name] A]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    if {$inverted} {
        error "a clock or reset pin of a new register is the inverse of $name"
    }
    return $net
}

proc tie_for {master iterm} {
    global block db ties
    set name $::eco(prefix)tie_$ties
    set tie [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    mark_new $tie
    [$tie findITerm [lindex [output_pins $master] 0]] connect $net
    $iterm connect $net
    incr ties
}

# Connects a pin of a new or changed cell to the start's version of a net
# of the new netlist. A constant gets a tie cell of its own. Clock and reset
# pins join their source's net untouched, since the scan stage moves them
# to a leaf of its tree.
proc connect_input {iterm net {touching 1}} {
    global new_driver new_master created_nets gained
    lassign [dict get $new_driver $net] kind name
    if {$kind eq "cell" && [dict get $new_master $name] in $::eco(tie_cells)} {
        tie_for [dict get $new_master $name] $iterm
        return
    }
    set start [start_net $net]
    if {$touching} {
        touch $start
    }
    $iterm connect $start
    if {![dict exists $created_nets $net]} {
        lappend gained [$start getName]
    }
}

# New registers keep their names. Every other cell and net gets the prefix.
set copies [dict create]
foreach name $new_registers {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $new_master $name]] $name]
    mark_new $inst
    dict set copies $name $inst
}
dict for {name master} $cone {
    if {$master in $eco(tie_cells)} continue
    set copy [new_name $name]
    if {[$block findInst $copy] ne "NULL"} {
        error "the start already has a cell $copy"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $copy]
    mark_new $inst
    dict set copies $name $inst
}

# Outputs first, so that every copied net exists before the inputs join it
dict for {name inst} $copies {
    set master [dict get $new_master $name]
    dict for {pin net} [dict get $new_pins $name] {
        if {$pin ni [output_pins $master]} continue
        set copy [odb::dbNet_create $block [new_name $net]]
        [$inst findITerm $pin] connect $copy
        dict set created_nets $net $copy
    }
}
dict for {name inst} $copies {
    set master [dict get $new_master $name]
    dict for {pin net} [dict get $new_pins $name] {
        if {$pin in [output_pins $master]} continue
        set iterm [$inst findITerm $pin]
        if {$pin in {CLK RESET_B} && [is_register $master]} {
            connect_input $iterm [source_net $net] 0
        } else {
            connect_input $iterm $net
        }
    }
}

# The changed registers' data pins leave their old cones
set old_nets {}
foreach name $changed {
    set iterm [[$block findInst $name] findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    touch $old
    lappend old_nets $old
    connect_input $iterm [dict get [dict get $new_pins $name] D]
}

global_connect
set copied [expr {[dict size $copies] - [llength $new_registers]}]
puts "cones: $copied cells copied, $ties tie cells, [llength [lsort -unique $gained]] start nets gain loads"

# ============================================================================
# Dead gates
# ============================================================================

# A gate all of whose outputs drive nothing is removed, and then the gates
# that drove only it, until none is left. Registers, clock gates, macros,
# tiles, port buffers and clock tree cells stay, and so does any gate that
# was already dead in the start.
set clock_nets [dict create]
foreach port $flow(scan_clocks) {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        dict set clock_nets [$net getName] 1
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[is_state [master_of $inst]] && [master_of $inst] ne $flow(clock_gate)} continue
            if {[$inst isBlock]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $clock_nets [[$out getNet] getName]]} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
}

proc sweepable {inst} {
    global clock_nets
    if {[is_state [master_of $inst]] || [$inst isBlock]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]] || [dict exists $clock_nets [$net getName]]} {
            return 0
        }
    }
    return 1
}


set work {}
foreach net $old_nets {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        lappend work [$driver getInst]
    }
}
set swept {}
set removed [dict create]
while {[llength $work]} {
    set inst [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $removed $inst]} continue
    if {[is_new $inst] || [dict exists $already_dead [$inst getName]]} continue
    if {![is_dead $inst] || ![sweepable $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![$iterm isOutputSignal]} {
            lappend inputs $net
        }
    }
    lappend swept "[$inst getName] ([master_of $inst])"
    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    dict set removed $inst 1
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        touch $net
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            lappend work [$driver getInst]
        }
    }
}

# Nothing dead may be left beside what the start already had
set left {}
foreach inst [$block getInsts] {
    if {[dict exists $already_dead [$inst getName]]} continue
    if {[is_dead $inst] && [sweepable $inst]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "[llength $left] dead gates left after the sweep: [join [lrange $left 0 9] {, }]"
}
puts "sweep: [llength $swept] dead gates removed, [dict size $already_dead] dead in the start and kept"

# ============================================================================
# First places
# ============================================================================

# Each new cell starts at the median place of the pins it connects to, new
# cells' places included, which settles within a few dozen rounds. The
# median keeps a chain of new cells at one end of a long connection, where
# the mean would spread it along the wire. Nets above the seed fanout
# (resets, clocks) are left out.
set new_cells [lmap inst [$block getInsts] {
    if {![is_new $inst]} continue
    set inst
}]

set neighbours [dict create]
set place      [dict create]
foreach inst $new_cells {
    dict set place $inst {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $eco(seed_fanout)} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set neighbour [$other getInst]
            if {![is_new $neighbour] && ![dict exists $place $neighbour]} {
                dict set place $neighbour [center [$neighbour getBBox]]
            }
            lappend others $neighbour
        }
        foreach bterm [$net getBTerms] {
            dict set place $bterm [port_location $bterm]
            lappend others $bterm
        }
    }
    dict set neighbours $inst $others
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {([llength $sorted] - 1) / 2}]
}

for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach other [dict get $neighbours $inst] {
            set xy [dict get $place $other]
            if {$xy eq ""} continue
            lappend xs [lindex $xy 0]
            lappend ys [lindex $xy 1]
        }
        if {[llength $xs]} {
            dict set place $inst [list [median $xs] [median $ys]]
        }
    }
}

set core [$block getCoreArea]
set unplaced {}
foreach inst $new_cells {
    set xy [dict get $place $inst]
    if {$xy eq ""} {
        lappend unplaced [$inst getName]
        continue
    }
    set master [$inst getMaster]
    set x [expr {min(max([lindex $xy 0] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([lindex $xy 1] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
if {[llength $unplaced]} {
    error "new cells with no placed neighbour: [join $unplaced {, }]"
}

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 1_patch
check_macros
checkpoint 1_patch

set file [open $build/1_patch.registers w]
foreach name $new_registers {
    puts $file "new [register_name $name]"
}
foreach name $changed {
    puts $file "changed [register_name $name]"
}
close $file

estimate_parasitics -placement
set notes [list \
    $fan_in \
    "cones: $copied cells copied, $ties tie cells, [llength [lsort -unique $gained]] start nets gain loads" \
    "sweep: [llength $swept] dead gates removed: [join $swept {, }]" \
    [format "start: setup wns %.3f ns (slow), hold wns %.3f ns (fast) on its extracted wires" $start_setup $start_hold] \
    "start: [llength $start_violators] pins over a slew, capacitance or fanout limit: [join $start_violators {, }]" \
    "timing: placement estimates on every net, new cells at their first places"]
stage_figures 1_patch $before $notes
