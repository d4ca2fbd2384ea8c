# ----------------------------------------------------------------------------
# finish.tcl  Fill, final checks, database, DEF, netlist and chains
# ----------------------------------------------------------------------------

source flow/spares/common.tcl
source flow/eco/scan_chains.tcl

read_corners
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

# Against the start, every cell but fill stays with its master, place and
# orientation
set start [read_cells $build/2_place.start]
set faults [start_faults $start]
if {[llength $faults]} {
    error "6_final changed [llength $faults] start cells: [join [lrange $faults 0 9] {, }]"
}

# ============================================================================
# Spares
# ============================================================================

# Every cluster holds the planned cells, every input is on a tie net of
# its own cluster with eight loads at most, and every output is open
set planned [dict create]
foreach {master count} $spare(cells) {
    dict incr planned $master $count
}
set clusters [spare_clusters]
if {[dict size $clusters] != $spare(clusters)} {
    error "[dict size $clusters] spare clusters, not $spare(clusters)"
}
set spares 0
dict for {cluster insts} $clusters {
    set held [dict create]
    foreach inst $insts {
        dict incr held [master_of $inst]
        incr spares
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net  [$iterm getNet]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal] && ![is_tie $inst]} {
                if {$net ne "NULL"} {
                    error "$name drives [$net getName]"
                }
                continue
            }
            if {$net eq "NULL" || ![string match [format "spare_%02d_low_*" $cluster] [$net getName]]} {
                error "$name is not on a tie net of cluster $cluster"
            }
            if {[llength [loads_of $net]] > $spare(tie_loads)} {
                error "[$net getName] carries [llength [loads_of $net]] loads, more than $spare(tie_loads)"
            }
        }
    }
    if {[lsort -stride 2 [dict get $held]] ne [lsort -stride 2 $planned]} {
        error "cluster $cluster holds [dict get $held], not [dict get $planned]"
    }
}

# ============================================================================
# Scan chains
# ============================================================================

# The spare flops hang on no chain, so every chain holds the start's
# elements in the start's order
set chain_lines [trace_scan_chains $spare(start_chains) $build/6_final.chains]

# ============================================================================
# Checks and checkpoint
# ============================================================================

routes_clean
check_macros
check_supplies
checkpoint 6_final
write_verilog $build/6_final.v
read_extraction 6_final {slow fast}

# The spares change no clock, port or constraint, so the routed SDC is the
# start's. It must still read on this database.
set ::clock_tree_built 1
set ::env(FLOW_SDC) $spare(start_sdc)
read_spare_constraints
file copy -force $spare(start_sdc) $build/6_final.sdc

# ============================================================================
# Figures
# ============================================================================

# Utilization as the floorplan counts it: cell, SRAM and tile area over the
# core, fill aside
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set fill  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill [$master getName]]} {
        incr fill
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

write_report 6_final [concat [list \
    [format "6_final: %d cells, of them %d spares in %d clusters, and %d fill cells; start cells moved, resized or removed 0" \
        $cells $spares [dict size $clusters] $fill] \
    [format "utilization: %.0f um2 of cells, SRAMs and tiles in a core of %.0f um2, %.2f%%" \
        $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]] $chain_lines]
