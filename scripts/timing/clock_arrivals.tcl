# ----------------------------------------------------------------------------
# clock_arrivals.tcl  Clock arrival at gates, registers and tile pins
# ----------------------------------------------------------------------------

# Run with make probe LEVEL=... PROBE=scripts/timing/clock_arrivals.tcl on a
# routed level (ARRIVAL_STAGE, default 6_final). Arrivals are those of the
# rising clk edge at the slow corner, with wires estimated from placement.

source flow/common.tcl
source flow/backend.tcl
source flow/corners.tcl

set stage [expr {[info exists ::env(ARRIVAL_STAGE)] ? $::env(ARRIVAL_STAGE) : "6_final"}]
load_corners $stage
source $platform/setRC.tcl
estimate_parasitics -placement

set gates {}
set registers {}
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq $flow(clock_gate)} {
        lappend gates $name
    } elseif {[string match $flow(scan_flops) $master]} {
        lappend registers $name
    } elseif {$master eq "conv_tile"} {
        lappend tiles $name
    }
}

proc summary {label pins} {
    set values {}
    foreach pin $pins {
        set clocks [get_property [get_pins $pin] clocks]
        if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] < 0} continue
        set value [get_property [get_pins $pin] arrival_max_rise]
        if {$value eq "" || $value eq "INF"} continue
        lappend values $value
    }
    if {![llength $values]} {
        error "no clk arrival at the $label"
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "ARRIVAL %-28s %5d  min %.3f  mean %.3f  max %.3f ns" $label [llength $values] \
        [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

summary "clock gate inputs" [lmap gate $gates {string cat $gate /CLK}]
summary "register clock pins" [lmap register $registers {string cat $register /CLK}]
if {[llength $tiles]} {
    summary "tile clock pins" [lmap tile $tiles {string cat $tile /clk}]
}
