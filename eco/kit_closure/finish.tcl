# ----------------------------------------------------------------------------
# finish.tcl  Fill, final checks, database, DEF, netlist and chains
# ----------------------------------------------------------------------------

source eco/kit_closure/common.tcl
source eco/scan_chains.tcl

read_view_sets
read_db $build/5_antenna.odb

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

filler_placement $flow(fill_cells)
global_connect
check_placement -verbose
patch 6_final

# ============================================================================
# Start cells
# ============================================================================

# Against the start, only the cells that the repair resized and the port
# cell that moved may differ. Every start cell stays, registers by name.
proc read_names {file} {
    set source [open $file]
    set names [dict create]
    foreach line [split [string trim [read $source]] \n] {
        dict set names [lindex $line 0] [lrange $line 1 end]
    }
    close $source
    return $names
}
set allowed_resized [read_names $build/3_repair.resized]
set allowed_moved   [read_names $build/2_port.moved]

set faults  {}
set lost    {}
set present [dict create]
foreach inst [$block getInsts] {
    dict set present [$inst getName] $inst
}
set source [open $build/2_port.start]
while {[gets $source line] >= 0} {
    lassign $line name master location orient state
    if {[is_fill $master]} continue
    if {![dict exists $present $name]} {
        lappend [expr {$state ? "lost" : "faults"}] "$name removed"
        continue
    }
    set inst [dict get $present $name]
    if {[master_of $inst] ne $master && ![dict exists $allowed_resized $name]} {
        lappend faults "$name resized from $master to [master_of $inst]"
    }
    if {([$inst getLocation] ne $location || [$inst getOrient] ne $orient) && ![dict exists $allowed_moved $name]} {
        lappend faults "$name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
    }
}
close $source
if {[llength $lost]} {
    error "[llength $lost] start registers are missing: [join [lrange $lost 0 9] {, }]"
}
if {[llength $faults]} {
    error "6_final changed [llength $faults] start cells beyond the repair's and the port's: [join [lrange $faults 0 9] {, }]"
}

# ============================================================================
# Scan chains
# ============================================================================

# The chains must hold the start's elements in the start's order
set chain_lines [trace_scan_chains $kit(start_chains) $build/6_final.chains]

# ============================================================================
# Checks and checkpoint
# ============================================================================

# The router's reports of the ECO's stages must be empty
set drc {}
foreach report [glob -nocomplain $build/reports/*drc*.rpt] {
    if {[file size $report]} {
        lappend drc [file tail $report]
    }
}
if {[llength $drc]} {
    error "the router left violations in [join $drc {, }]"
}

check_macros
check_supplies
checkpoint 6_final
write_verilog $build/6_final.v

# The SDC of the released top, with its port budgets from this layout
extract_views 6_final
read_mode func 6_final
write_sdc $build/6_final.sdc

set cells 0
set fill  0
foreach inst [$block getInsts] {
    if {[is_fill [master_of $inst]]} {
        incr fill
    } else {
        incr cells
    }
}
set file [open $build/reports/6_final.txt w]
foreach line [concat [list \
    "6_final: $cells cells and $fill fill cells; [dict size $allowed_resized] start cells resized, [dict size $allowed_moved] moved" \
    "slack: [slack_line]"] $chain_lines] {
    puts $line
    puts $file $line
}
close $file
