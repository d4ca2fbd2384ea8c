# ----------------------------------------------------------------------------
# port_clocks.tcl  Clock arrival at port, boundary and crossing registers
# ----------------------------------------------------------------------------

# Sourced by flat_timing.tcl once the constraints and parasitics are read.

section clocks

# ============================================================================
# Registers and their clock pins
# ============================================================================

set register_clock_pins [dict create]
set clock_pins_of [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [name $pin] $pin
    dict lappend clock_pins_of [name [get_cells -of_objects $pin]] $pin
}

# Asynchronous set and clear pins are left out, because a reset input
# reaches every register and would make the whole tree a port group
set register_data_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict set register_data_pins [name $pin] 1
}
foreach pin [all_registers -async_pins] {
    dict unset register_data_pins [name $pin]
}

# Clock pins of the registers whose data pins the given pins reach
proc capturing {from} {
    set found [dict create]
    foreach pin [get_fanout -from $from -endpoints_only] {
        if {![dict exists $::register_data_pins [name $pin]]} continue
        foreach clock_pin [dict get $::clock_pins_of [name [get_cells -of_objects $pin]]] {
            dict set found [name $clock_pin] $clock_pin
        }
    }
    return $found
}

# Clock pins of the registers that launch into the given pins
proc launching {to} {
    set found [dict create]
    foreach pin [get_fanin -to $to -startpoints_only] {
        if {[dict exists $::register_clock_pins [name $pin]]} {
            dict set found [name $pin] $pin
        }
    }
    return $found
}

# Pins of a group that belong to one level: top, or a tile instance
proc owned {pins where} {
    dict filter $pins script {label pin} {
        expr {[owner $pin] eq $where}
    }
}

# ============================================================================
# Clocks
# ============================================================================

# Arrival of the source's rising edge. A pin behind an inverting tree sees
# that edge as a fall, which is then the earlier of the two, as long as
# the insertion delay stays below half the period.
proc rising_arrival {pin side} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]
        || [string match -nocase *inf* "$rise $fall"]} {
        fail "clocks: no clock arrival at [name $pin] (rise '$rise', fall '$fall')"
    }
    expr {min($rise, $fall)}
}

# A virtual clock fails here too, because no register can take a port
# budget from it
set clock_names {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![llength [all_registers -clock $clock -clock_pins]]} {
        fail "clocks: $clock_name, which the constraints define, reaches no register"
    }
    # The timer gives an ideal clock's pins their tree delay as well, so
    # equal arrivals alone would not show it
    if {![get_property $clock is_propagated]} {
        fail "clocks: $clock_name is not propagated, so the checks do not see its tree"
    }
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        fail "clocks: $clock_name has [llength $sources] sources, so its insertion delay has no origin"
    }
    foreach side {max min} {
        set origin($clock_name,$side) [rising_arrival [lindex $sources 0] $side]
    }
    lappend clock_names $clock_name
}
if {![llength $clock_names]} {
    fail "clocks: the constraints define no clock"
}

proc insertion {pin clock_name side} {
    expr {[rising_arrival $pin $side] - $::origin($clock_name,$side)}
}

# ============================================================================
# Group lines
# ============================================================================

# One line per clock among the pins of a group, with the count, then the
# minimum, mean, maximum, spread and largest distance from the mean of the
# late arrival, and the same of the early one. A clock that the group
# needs and does not find there is a fault.
proc group {label pins needed} {
    set by_clock [dict create]
    dict for {pin_name pin} $pins {
        foreach clock [get_property $pin clocks] {
            dict lappend by_clock [get_name $clock] $pin
        }
    }
    foreach clock_name $needed {
        if {![dict exists $by_clock $clock_name]} {
            fail "clocks: group $label has no register of $clock_name"
        }
    }
    foreach clock_name [lsort [dict keys $by_clock]] {
        set members [dict get $by_clock $clock_name]
        set fields [list group $label $clock_name [llength $members]]
        foreach side {max min} {
            set times [lmap pin $members { insertion $pin $clock_name $side }]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {[llength $times] > 1 && $high == $low} {
                fail "clocks: every $clock_name arrival in group $label is [format %.4f $low] ns, so the clock has no tree"
            }
            lappend fields {*}[lmap value [list $low $mean $high [expr {$high - $low}] \
                [expr {max($high - $mean, $mean - $low)}]] { format %.4f $value }]
        }
        out {*}$fields
    }
}

# ============================================================================
# Clock trees
# ============================================================================

set sinks [dict create]
dict for {pin_name pin} $register_clock_pins {
    if {[llength [get_property $pin clocks]]} {
        dict set sinks $pin_name $pin
    }
}
group tree $sinks $clock_names

# ============================================================================
# Port registers
# ============================================================================

# Ports held by case analysis reach nothing, so scan_en and test_mode drop
# out of the functional mode, and the resets of the shift mode too
group inputs [capturing [all_inputs -no_clocks]] $clock_names
group outputs [launching [all_outputs]] $clock_names
if {$alone} {
    return
}

# ============================================================================
# Tile boundary
# ============================================================================

# The top's registers beside each tile against the tile's own port
# registers, and the arrival at the tile's clock pin, from which the
# tile's insertion delay counts
foreach tile $tiles {
    set inputs {}
    set outputs {}
    set clock_entry {}
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        if {[llength [get_property $pin clocks]]} {
            lappend clock_entry $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
    if {[llength $clock_entry] != 1} {
        fail "clocks: $tile has [llength $clock_entry] clock pins, not one"
    }
    set entry [lindex $clock_entry 0]
    set entry_clocks [lmap clock [get_property $entry clocks] { get_name $clock }]
    foreach clock_name $entry_clocks {
        out entry $tile $clock_name [format %.4f [insertion $entry $clock_name max]] \
            [format %.4f [insertion $entry $clock_name min]]
    }

    group $tile.launch [owned [launching $inputs] top] $entry_clocks
    group $tile.inputs [owned [capturing $inputs] $tile] $entry_clocks
    group $tile.outputs [owned [launching $outputs] $tile] $entry_clocks
    group $tile.capture [owned [capturing $outputs] top] $entry_clocks
}

# ============================================================================
# Clock crossings
# ============================================================================

# Registers of one clock that a register of the other launches into, and
# those that launch into them. The walk ignores exceptions, so a false
# path between the clocks would still count.
foreach launch $clock_names {
    foreach capture $clock_names {
        if {$launch eq $capture} continue
        set capture_data [dict create]
        foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
            dict set capture_data [name $pin] 1
        }
        set ends {}
        foreach pin [get_fanout -from [all_registers -clock [get_clocks $launch] -output_pins] -endpoints_only] {
            if {[dict exists $capture_data [name $pin]] && [dict exists $register_data_pins [name $pin]]} {
                lappend ends $pin
            }
        }
        if {![llength $ends]} {
            fail "clocks: no register of $capture captures from $launch"
        }
        set captured [dict create]
        foreach pin $ends {
            foreach clock_pin [dict get $clock_pins_of [name [get_cells -of_objects $pin]]] {
                dict set captured [name $clock_pin] $clock_pin
            }
        }
        set launched [dict filter [launching $ends] script {label pin} {
            expr {$launch in [lmap clock [get_property $pin clocks] { get_name $clock }]}
        }]
        group ${launch}_to_$capture.launch $launched [list $launch]
        group ${launch}_to_$capture.capture $captured [list $capture]
    }
}
