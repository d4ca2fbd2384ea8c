# ----------------------------------------------------------------------------
# finish.tcl  Final checks, database, DEF, netlist, SPEF and chains
# ----------------------------------------------------------------------------

source eco/config_window/common.tcl
source eco/scan_chains.tcl

read_view_sets
read_db $build/5_antenna.odb
set block [ord::get_db_block]
set changes [read_changes $build/1_plan.txt]

# ============================================================================
# Connections
# ============================================================================

# Every pin of the change list is on its new net, every other spare input
# stays on a tie net of its own cluster, and no tie net carries more loads
# than in the start
set planned [dict create]
foreach change $changes {
    lassign $change name cell pin old new
    dict set planned $name/$pin $new
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $new} {
        error "$name/$pin is not on $new"
    }
}
set used  [lsort -unique [lmap change $changes {if {![string match spare_* [lindex $change 0]]} continue; lindex $change 0}]]
set spares 0
set ties [dict create]
foreach inst [$block getInsts] {
    set property [odb::dbIntProperty_find $inst spare_cluster]
    if {$property eq "NULL"} continue
    incr spares
    set cluster [format %02d [$property getValue]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        set key [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $planned $key]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_${cluster}_low_* [$net getName]]} {
            error "$key is neither planned nor tied in cluster $cluster"
        }
        dict set ties [$net getName] [llength [loads_of $net]]
    }
}
dict for {name loads} $ties {
    if {$loads > 8} {
        error "tie net $name carries $loads loads"
    }
}

# ============================================================================
# Scan chains
# ============================================================================

# The change touches no scan pin, so every chain holds the start's elements
# in the start's order
set chain_lines [trace_scan_chains $config(start_chains) $build/6_final.chains]

# ============================================================================
# Checks and checkpoint
# ============================================================================

check_macros
check_supplies
checkpoint 6_final
write_verilog $build/6_final.v

# The SPEF of the hand-off is the extraction that sign-off's timing reads.
# The change moves no clock, port or constraint, so the routed SDC is the
# start's. Sign-off times the result.
extract_views 6_final
file copy -force $config(start_sdc) $build/6_final.sdc

write_report 6_final [concat [list \
    "6_final: [llength $changes] pins on their planned nets, [llength $used] of $spares spares used, [dict size $ties] tie nets with at most 8 loads"] \
    $chain_lines]
