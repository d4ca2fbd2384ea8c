# ----------------------------------------------------------------------------
# common.tcl  Settings and procedures of the spare stages
# ----------------------------------------------------------------------------

# The procedures of ECO signed_out serve this ECO too. Its marks of new
# cells are replaced below by this ECO's own.
source flow/eco/common.tcl

# ============================================================================
# Settings
# ============================================================================

set spare(start)        $::env(SPARE_ECO_START)
set spare(start_chains) $::env(SPARE_ECO_CHAINS)
set spare(start_sdc)    $::env(SPARE_ECO_SDC)
set spare(clusters)     $::env(SPARE_ECO_CLUSTERS)

set eco(prefix) spare_

# One cluster: each master with its count, tie cells last. Every input pin
# of the cluster is tied low, so the flop is held in reset with its clock
# low and its output is a known 0.
set spare(cells) {
    sg13g2_nand2_2   2
    sg13g2_nor2_2    2
    sg13g2_inv_2     2
    sg13g2_buf_4     1
    sg13g2_a21oi_2   1
    sg13g2_o21ai_1   1
    sg13g2_mux2_2    1
    sg13g2_xor2_1    1
    sg13g2_and2_2    1
    sg13g2_or2_2     1
    sg13g2_sdfrbpq_1 1
    sg13g2_tielo     4
}
set spare(tie_cell) sg13g2_tielo
set spare(tie_pin)  L_LO

# The kit gives tie outputs no fanout limit, so the library default of 8
# holds. The timer skips constant pins and would never report a ninth load.
set spare(tie_loads) 8

# Every cell of a cluster must stand within this distance (um, in x plus y)
# of its grid point after legalization.
set spare(reach) 60.0

# Half the cells of every unit must lie within this distance (um, in x
# plus y) of a cluster.
set spare(unit_reach) 300.0

# ============================================================================
# Marks of this ECO
# ============================================================================

# A spare carries the number of its cluster; diodes and other new cells
# carry the plain mark
proc mark_new {inst} {
    odb::dbBoolProperty_create $inst spares 1
}

proc is_new {inst} {
    expr {[odb::dbBoolProperty_find $inst spares] ne "NULL"}
}

proc mark_spare {inst cluster} {
    mark_new $inst
    odb::dbIntProperty_create $inst spare_cluster $cluster
}

proc cluster_of {inst} {
    set property [odb::dbIntProperty_find $inst spare_cluster]
    if {$property eq "NULL"} {
        return ""
    }
    $property getValue
}

# Spares of the database by cluster, each in creation order
proc spare_clusters {} {
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set cluster [cluster_of $inst]
        if {$cluster eq ""} continue
        dict lappend clusters $cluster $inst
    }
    return $clusters
}

proc is_tie {inst} {
    expr {[master_of $inst] eq $::spare(tie_cell)}
}

# Input pins of a spare, in the master's order
proc input_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        set iterm
    }
}

# ============================================================================
# Plan
# ============================================================================

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc read_plan {file} {
    set source [open $file]
    set points [dict create]
    foreach line [split [string trim [read $source]] \n] {
        if {[string match #* $line]} continue
        if {![regexp {^cluster (\d+) at (\S+) (\S+) um$} $line -> cluster x y]} {
            error "unparsed line in $file: $line"
        }
        dict set points [scan $cluster %d] [list $x $y]
    }
    close $source
    if {[dict size $points] != $::spare(clusters)} {
        error "$file plans [dict size $points] clusters, not $::spare(clusters)"
    }
    return $points
}

# ============================================================================
# Start cells
# ============================================================================

# Every start cell keeps its master, place and orientation, and no start
# cell is removed. Fill cells may go where spares stand.
proc start_faults {before} {
    set block [ord::get_db_block]
    set faults {}
    dict for {name state} $before {
        lassign $state master location orient
        if {[is_fill $master]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name removed"
            continue
        }
        if {[master_of $inst] ne $master} {
            lappend faults "$name resized from $master to [master_of $inst]"
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend faults "$name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
        }
    }
    return $faults
}

proc hold_start_cells {stage before} {
    set faults [start_faults $before]
    if {[llength $faults]} {
        error "$stage changed [llength $faults] start cells: [join [lrange $faults 0 9] {, }]"
    }
}

proc read_cells {file} {
    set source [open $file]
    set cells [dict create]
    while {[gets $source line] >= 0} {
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    close $source
    return $cells
}

proc write_cells {file cells} {
    set target [open $file w]
    dict for {name state} $cells {
        puts $target [list $name {*}$state]
    }
    close $target
}

# ============================================================================
# Routing
# ============================================================================

# The router's reports of the ECO's stages must be empty
proc routes_clean {} {
    set dirty {}
    foreach report [lsort [glob -nocomplain $::build/reports/*drc*.rpt]] {
        if {[file size $report]} {
            lappend dirty [file tail $report]
        }
    }
    if {[llength $dirty]} {
        error "the router left violations in [join $dirty {, }]"
    }
}

proc write_report {stage lines} {
    set file [open $::build/reports/$stage.txt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}

# A short print of each routed net's wire, to count the nets whose wires a
# routing changed
proc wire_prints {} {
    set prints [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set prints [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $prints
}

proc changed_wires {before} {
    set changed {}
    dict for {name print} [wire_prints] {
        if {![dict exists $before $name] || [dict get $before $name] ne $print} {
            lappend changed $name
        }
    }
    return $changed
}

# ============================================================================
# Constraints
# ============================================================================

# The level's SDC read as the flow reads it. The spare flops' clock pins are
# tied low, so the timer lists them as unclocked, and that gap alone is
# passed: every other check of the flow's reading must hold.
proc read_spare_constraints {} {
    if {![catch {read_constraints} message]} {
        return
    }
    if {$message ne "constraints leave gaps, listed above"} {
        error $message
    }
    if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops \
            -generated_clocks -clock_gating]} {
        error "the constraints leave gaps besides unclocked registers, listed above"
    }

    with_output_to_variable text {
        check_setup -verbose -no_clock
    }
    set unclocked {}
    foreach line [split $text \n] {
        if {$line eq "" || [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} continue
        if {![regexp {^  (\S+)/CLK$} $line -> name]} {
            error "unclocked pin that is no spare flop's clock: $line"
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [cluster_of $inst] eq ""
                || ![string match spare_*_low_* [[[$inst findITerm CLK] getNet] getName]]} {
            error "unclocked register $name is no spare flop with its clock tied low"
        }
        lappend unclocked $name
    }
    # Untimed endpoints other than unread input ports, from the flow's list
    set file $::build/reports/endpoints.txt
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    foreach line $lines {
        if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
        if {![regexp {^  (\S+)$} $line -> name]} {
            error "unparsed line in $file: $line"
        }
        set port [get_ports -quiet $name]
        if {![llength $port] || [get_property $port direction] ne "input"
                || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            error "untimed endpoint $name"
        }
    }

    if {![llength $unclocked]} {
        error "the constraints leave gaps that the checks do not name"
    }
    puts "constraints: [llength $unclocked] spare flops unclocked, their clocks tied low; no other gap"
}
