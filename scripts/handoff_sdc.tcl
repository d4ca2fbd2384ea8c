# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Case analysis of a routed SDC against its mode
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/handoff_sdc.tcl LEVEL MODE.sdc ROUTED.sdc, from the
# folder that the mode constraints source their files from.

if {[llength $argv] != 3} {
    puts "usage: tclsh scripts/handoff_sdc.tcl LEVEL MODE.sdc ROUTED.sdc"
    exit 2
}
lassign $argv level mode_sdc routed_sdc

proc fail {text} {
    puts "HANDOFF SDC ERROR $::level: $text"
    exit 1
}

# ============================================================================
# Commands
# ============================================================================

# SDC commands that set no case analysis. They are read and ignored, and
# any other command that the Tcl core lacks stops the check.
set ignored {
    set_units set_hierarchy_separator
    create_clock create_generated_clock set_propagated_clock set_clock_groups
    set_clock_latency set_clock_uncertainty set_clock_transition set_clock_sense set_sense
    set_clock_gating_check set_ideal_latency set_ideal_network set_ideal_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_max_time_borrow set_min_pulse_width set_data_check
    set_disable_timing set_timing_derate group_path
    set_drive set_driving_cell set_input_transition set_load set_fanout_load
    set_port_fanout_number set_resistance set_max_area set_max_capacitance
    set_min_capacitance set_max_fanout set_max_transition set_operating_conditions
    set_wire_load_model set_wire_load_mode set_wire_load_min_block_size
    set_wire_load_selection_group set_voltage
}

# Object queries answer with {kind name} pairs. A pattern with a wildcard,
# or a query by regular expression, filter or relation, needs the design
# to resolve, so it answers {unresolved text}.
set queries {
    get_ports port get_pins pin get_cells cell get_nets net get_clocks clock
    get_lib_cells lib_cell get_lib_pins lib_pin
}
set collections {all_inputs all_outputs all_clocks all_registers}

# Constant values as the timer writes them
set values {0 0 zero 0 1 1 one 1 rise rising rising rising fall falling falling falling}

# ============================================================================
# Reader
# ============================================================================

# Each file is read in an interpreter of its own, command by command, so
# that every case analysis and every fault is given with its file and line.
# A file named from the current folder is read in full. A file from
# elsewhere (the sign-off command's helper) is not run: it must not name a
# constant command, and its procedures answer with nothing.
proc read_constraints {path} {
    global reader
    set reader(cases)    [dict create]
    set reader(sources)  {}
    set reader(outside)  {}
    set reader(design)   ""
    set reader(depth)    0
    set reader(procs)    {}
    set interp [interp create -safe]
    foreach {query kind} $::queries {
        $interp alias $query query $kind
    }
    foreach collection $::collections {
        $interp alias $collection collection $collection
    }
    $interp alias set_case_analysis   set_case
    $interp alias unset_case_analysis unset_case
    $interp alias set_logic_zero      set_logic 0
    $interp alias set_logic_one       set_logic 1
    $interp alias set_logic_dc        set_logic X
    $interp alias current_design      current_design
    $interp alias source              source_file $interp
    $interp alias unknown             unknown_command
    read_lines $interp $path
    interp delete $interp
    return $reader(cases)
}

proc read_lines {interp path} {
    global reader
    if {[catch {open $path} file]} {
        fail "cannot read $path"
    }
    set lines [split [read $file] \n]
    close $file
    if {[incr reader(depth)] > 8} {
        fail "$path: sources nested more than 8 deep"
    }
    set command ""
    set number 0
    foreach line $lines {
        incr number
        if {$command eq ""} {
            set first $number
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set reader(where) $path:$first
        if {[catch {$interp eval $command} message]} {
            fail "$path:$first: cannot read '[string trim [lindex [split $command \n] 0]]': $message"
        }
        set command ""
    }
    if {[string trim $command] ne ""} {
        fail "$path:$first: command without its end: '[string trim [lindex [split $command \n] 0]]'"
    }
    incr reader(depth) -1
}

proc source_file {interp args} {
    global reader
    set path [lindex $args end]
    lappend reader(sources) $path
    if {![file isfile $path]} {
        error "sources $path, which is missing"
    }
    set inside [expr {[file pathtype $path] eq "relative" && ".." ni [file split $path]}]
    if {$inside || [string first [pwd]/ $path] == 0} {
        set where $reader(where)
        read_lines $interp $path
        set reader(where) $where
        return
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp {\m(set_case_analysis|unset_case_analysis|set_logic_(zero|one|dc))\M} $text -> command]} {
        error "sources $path from outside this folder, which names $command, so its constants cannot be followed"
    }
    lappend reader(outside) $path
    foreach {-> name} [regexp -all -inline -line {^\s*proc\s+(\S+)} $text] {
        lappend reader(procs) [namespace tail $name]
    }
}

proc unknown_command {args} {
    set name [lindex $args 0]
    if {$name in $::ignored || $name in $::reader(procs)} {
        return ""
    }
    error "unknown command $name"
}

proc current_design {args} {
    set ::reader(design) [lindex $args end]
}

# ============================================================================
# Objects
# ============================================================================

proc query {kind args} {
    set patterns {}
    set resolved 1
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -quiet - -hierarchical - -hier {}
            -regexp - -nocase { set resolved 0 }
            -of_objects - -filter - -hsc {
                set resolved 0
                incr index
            }
            default {
                if {[string match -* $word]} {
                    error "unknown option $word of the $kind query"
                }
                lappend patterns {*}$word
            }
        }
    }
    if {!$resolved} {
        return [list [list unresolved "$kind query [join $args]"]]
    }
    set objects {}
    foreach pattern $patterns {
        set name [string map {\\[ [ \\] ] \\/ /} $pattern]
        if {[regexp {[*?]} $name]} {
            lappend objects [list unresolved "$kind pattern $pattern"]
        } else {
            lappend objects [list $kind $name]
        }
    }
    return $objects
}

proc collection {name} {
    list [list unresolved $name]
}

# A case analysis holds ports and pins. A bare name is a pin when it holds
# a hierarchy separator, else a port.
proc case_objects {objects} {
    set keys {}
    foreach object $objects {
        if {[llength $object] == 1} {
            set object [list [expr {[string match */* $object] ? "pin" : "port"}] $object]
        }
        lassign $object kind name
        switch -- $kind {
            port - pin { lappend keys "$kind $name" }
            unresolved { error "cannot resolve the $name without the design" }
            default { error "$kind $name is not a port or pin" }
        }
    }
    if {![llength $keys]} {
        error "names no port or pin"
    }
    return $keys
}

# ============================================================================
# Case analysis
# ============================================================================

proc record_case {value objects} {
    foreach key [case_objects $objects] {
        dict set ::reader(cases) $key [list $value $::reader(where)]
    }
}

proc set_case {args} {
    if {[llength $args] != 2} {
        error "set_case_analysis takes a value and a list of objects, not '[join $args]'"
    }
    lassign $args value objects
    if {![dict exists $::values $value]} {
        error "unknown value $value"
    }
    record_case [dict get $::values $value] $objects
}

proc set_logic {value args} {
    if {[llength $args] != 1} {
        error "a logic value takes one list of objects, not '[join $args]'"
    }
    record_case logic$value [lindex $args 0]
}

proc unset_case {args} {
    if {[llength $args] != 1} {
        error "unset_case_analysis takes one list of objects, not '[join $args]'"
    }
    foreach key [case_objects [lindex $args 0]] {
        dict unset ::reader(cases) $key
    }
}

# ============================================================================
# Comparison
# ============================================================================

set mode [read_constraints $mode_sdc]
set mode_outside $reader(outside)

set routed [read_constraints $routed_sdc]
if {[llength $reader(sources)]} {
    fail "$routed_sdc sources [join $reader(sources) {, }], so it does not stand alone"
}
if {$reader(design) ne $level} {
    fail "$routed_sdc is written for design '$reader(design)', not $level"
}

if {![dict size $mode]} {
    fail "$mode_sdc holds no case analysis, so there is nothing to compare"
}

# Values as a reader of the SDC sees them
proc shown {value} {
    expr {[string match logic* $value] ? "logic [string range $value 5 end]" : $value}
}

set faults {}
array set count {missing 0 extra 0 different 0}
if {![dict size $routed]} {
    lappend faults "$routed_sdc holds no case analysis, $mode_sdc holds [dict size $mode]"
}
foreach key [lsort [dict keys $mode]] {
    lassign [dict get $mode $key] value where
    if {![dict exists $routed $key]} {
        lappend faults "$routed_sdc misses $key at [shown $value] ($where)"
        incr count(missing)
        continue
    }
    lassign [dict get $routed $key] routed_value routed_where
    if {$routed_value ne $value} {
        lappend faults "$routed_sdc holds $key at [shown $routed_value] ($routed_where), $mode_sdc at [shown $value] ($where)"
        incr count(different)
    }
}
foreach key [lsort [dict keys $routed]] {
    if {![dict exists $mode $key]} {
        lassign [dict get $routed $key] value where
        lappend faults "$routed_sdc holds $key at [shown $value] ($where), which $mode_sdc leaves free"
        incr count(extra)
    }
}

if {[llength $mode_outside]} {
    puts "handoff sdc: $mode_sdc sources [join [lsort -unique $mode_outside] {, }], whose procedures were not run"
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "HANDOFF SDC FAIL $level: $fault"
    }
    puts "HANDOFF SDC FAIL $level: case analysis missing $count(missing), extra $count(extra), different $count(different)"
    exit 1
}
set held [lmap key [lsort [dict keys $mode]] { string cat $key " " [shown [lindex [dict get $mode $key] 0]] }]
puts "HANDOFF SDC PASS $level: $routed_sdc holds the case analysis of $mode_sdc ([join $held {, }])"
