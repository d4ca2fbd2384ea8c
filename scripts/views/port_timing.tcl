# ----------------------------------------------------------------------------
# port_timing.tcl  Port timing of a level's netlist or of its model
# ----------------------------------------------------------------------------

# Usage: sta scripts/views/port_timing.tcl from the project root, with the
# MODEL_* variables that scripts/views/check_models.sh sets. MODEL_ROLE
# netlist times the routed netlist on its extracted wires, MODEL_ROLE model
# times the level's timing model in a wrapper with the same ports.

proc fail {message} {
    puts "MODEL ERROR $message"
    exit 1
}

foreach name {ROLE LEVEL NETLIST SDC LIBS RESULT} {
    if {![info exists ::env(MODEL_$name)] || $::env(MODEL_$name) eq ""} {
        fail "MODEL_$name is not set"
    }
}
set role  $::env(MODEL_ROLE)
set level $::env(MODEL_LEVEL)
if {$role eq "netlist" && (![info exists ::env(MODEL_SPEF)] || $::env(MODEL_SPEF) eq "")} {
    fail "MODEL_SPEF is not set"
}
if {$role ni {netlist model}} {
    fail "role $role is neither netlist nor model"
}

# ============================================================================
# Ports
# ============================================================================

# Port declarations of the level's module in the routed netlist
proc read_ports {netlist level} {
    set source [open $netlist]
    set ports {}
    set inside 0
    while {[gets $source line] >= 0} {
        if {[regexp "^module $level\\M" $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        if {[regexp {^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction - msb lsb name]} {
            lappend ports [list $direction $name $msb $lsb]
        } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z]\S*\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $source
    return $ports
}

set ports [read_ports $::env(MODEL_NETLIST) $level]
if {![llength $ports]} {
    fail "$::env(MODEL_NETLIST) declares no ports of $level"
}

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}

if {$role eq "netlist"} {
    read_verilog $::env(MODEL_NETLIST)
    link_design $level
    read_spef $::env(MODEL_SPEF)
} else {
    # The wrapper joins each of its ports to the model's pin of that name
    set wrapper [file rootname $::env(MODEL_RESULT)].wrapper.v
    set target [open $wrapper w]
    puts $target "// Wrapper of the $level model, written by scripts/views/port_timing.tcl"
    puts $target "module ${level}_model ([join [lmap port $ports {lindex $port 1}] {, }]);"
    foreach port $ports {
        lassign $port direction name msb lsb
        if {$msb eq ""} {
            puts $target "  $direction $name;"
        } else {
            puts $target "  $direction \[$msb:$lsb\] $name;"
        }
    }
    puts $target "  $level u_model ([join [lmap port $ports {format .%s(%s) [lindex $port 1] [lindex $port 1]}] {, }]);"
    puts $target "endmodule"
    close $target
    read_verilog $wrapper
    link_design ${level}_model
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC that the model was written from, after the clock tree, without
# its port budgets, driving cells, uncertainty and path delay bounds. Each
# checked port then gets a delay of zero, so that a slack gives the port's
# own setup or hold time. The false paths stay, since the model leaves out
# the arcs that they cover.
set ::clock_tree_built 1
set left_out {set_input_delay set_output_delay set_driving_cell set_clock_uncertainty set_max_delay set_min_delay}
foreach command $left_out {
    rename $command ::kept_$command
    proc $command {args} {}
}
read_sdc $::env(MODEL_SDC)
foreach command $left_out {
    rename $command {}
    rename ::kept_$command $command
}
set_propagated_clock [all_clocks]

set clock_names {}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        lappend clock_names [get_full_name $source]
    }
}

# Every bit of every port but the clocks
set checked {}
foreach port $ports {
    lassign $port direction name msb lsb
    if {$name in $clock_names} continue
    if {$msb eq ""} {
        lappend checked [list $direction $name]
        continue
    }
    set step [expr {$msb >= $lsb ? 1 : -1}]
    for {set bit $lsb} {$bit != $msb + $step} {incr bit $step} {
        lappend checked [list $direction $name\[$bit\]]
    }
}

# ============================================================================
# Port timing
# ============================================================================

# For each clock alone, every checked port is given a zero delay on that
# clock. An input reports the latest arrival before the edge that still
# meets setup (the period less the setup slack) and the hold time (the hold
# slack negated); an output reports its latest and earliest arrival after
# the edge.
# A path end lives only until the next search, so its figure is read at once
proc worst {figure args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    format %.4f [sta::time_sta_ui [[lindex $ends 0] $figure]]
}

set result [open $::env(MODEL_RESULT) w]
foreach clock [get_clocks *] {
    set clock_name [get_full_name $clock]
    set period [get_property $clock period]
    foreach entry $checked {
        lassign $entry direction name
        set port [get_ports $name]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
    foreach entry $checked {
        lassign $entry direction name
        set port [get_ports $name]
        if {$direction eq "input"} {
            set setup [worst slack -from $port -to $clock -path_delay max]
            set hold  [worst slack -from $port -to $clock -path_delay min]
            if {$setup ne "none"} {
                set setup [format %.4f [expr {$period - $setup}]]
            }
            if {$hold ne "none"} {
                set hold [format %.4f [expr {-$hold}]]
            }
            set values [list setup $setup hold $hold]
        } else {
            set values [list \
                late  [worst data_arrival_time -from $clock -to $port -path_delay max] \
                early [worst data_arrival_time -from $clock -to $port -path_delay min]]
        }
        foreach {check value} $values {
            puts $result [format "%-22s %-9s %-6s %s" $name $clock_name $check $value]
        }
    }
    foreach entry $checked {
        lassign $entry direction name
        if {$direction eq "input"} {
            unset_input_delay -clock $clock [get_ports $name]
        } else {
            unset_output_delay -clock $clock [get_ports $name]
        }
    }
}
close $result
puts "MODEL $role $level: [llength $checked] ports timed against [llength [get_clocks *]] clocks"
