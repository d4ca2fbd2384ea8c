# ----------------------------------------------------------------------------
# timing.tcl  Setup and hold of a stage on both view sets
# ----------------------------------------------------------------------------

source eco/kit_closure/common.tcl

# The stage's database, the mode, the corners loaded (all four unless a
# single one is named) and the name of the session's files
set database $::env(KIT_ECO_TIMED)
set mode     $::env(KIT_ECO_MODE)
set name     $::env(KIT_ECO_SESSION)
if {[info exists ::env(KIT_ECO_CORNER)] && $::env(KIT_ECO_CORNER) ne ""} {
    set kit(only) $::env(KIT_ECO_CORNER)
}

read_view_sets
read_db $database
extract_views $name
read_mode $mode $name

set corners [loaded_corners]
set setup_corners [lmap corner $kit(setup_corners) {if {$corner ni $corners} continue; set corner}]

# ============================================================================
# Worst slack of each corner
# ============================================================================

set file [open $build/reports/$name.txt w]
set figures [open $build/$name.slack w]
puts $file "database $database, mode $mode, corners [join $corners {, }]"
foreach corner $corners {
    foreach side {max min} {
        set wns [worst_slack -$side -corner $corner]
        set tns [total_negative_slack -$side -corner $corner]
        puts $file [format "%-14s %-5s wns %+.4f tns %+.4f" $corner $side $wns $tns]
        puts $figures [format "%s %s %.4f %.4f" $corner $side $wns $tns]
    }
}
close $figures

# Pins over a slew, capacitance or fanout limit at any corner
set file_electrical [open $build/$name.electrical w]
foreach item [electrical_violators $build/reports/$name.electrical.txt] {
    puts $file_electrical $item
}
close $file_electrical

# ============================================================================
# Endpoints under the margin
# ============================================================================

# Every setup endpoint under the margin at the slow corner of either set,
# with its slack on each
set ends [dict create]
foreach corner $setup_corners {
    foreach entry [ends_below $corner $kit(margin)] {
        lassign $entry slack end start
        dict set ends $end $start
    }
}
set list [open $build/$name.endpoints w]
puts $file "\nendpoints under [format %+.3f $kit(margin)] ns at [join $setup_corners { and }]: [dict size $ends]"
dict for {end start} $ends {
    set slacks [lmap corner $setup_corners {format %+.4f [slack_to $end $corner]}]
    puts $list "$end [join $slacks { }] $start"
    puts $file [format "  %s  %s  from %s" [join $slacks { }] $end $start]
}
close $list

# Each listed path on every slow corner, stage by stage
dict for {end start} $ends {
    foreach corner $setup_corners {
        puts $file "\n== $end, $corner"
        puts $file [string trim [report_path_to $end $corner]]
    }
}
close $file

# ============================================================================
# Worst paths
# ============================================================================

foreach corner $corners {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
        -digits 4 -group_path_count 5 > $build/reports/$name.$corner.setup.txt
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
        -digits 4 -group_path_count 5 > $build/reports/$name.$corner.hold.txt
}
