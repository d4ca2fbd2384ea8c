# ----------------------------------------------------------------------------
# antenna.tcl  Antenna check of a routed stage and its violators
# ----------------------------------------------------------------------------

source eco/config_window/common.tcl

set from   $::env(CONFIG_ECO_ANTENNA_FROM)
set report $::env(CONFIG_ECO_ANTENNA_REPORT)
set list   $::env(CONFIG_ECO_ANTENNA_NETS)
read_db $from

# The start breaks no rule, so a net that breaks one is a changed net, which
# the next round routes again. The router cures what it can with bridges in
# the metal layers, since a metal-only change cannot add a diode.
set count [check_antennas -report_file $report]
set source [open $report]
set text [read $source]
close $source
set violators [lsort -unique [regexp -all -inline -line {^\s*Net:\s*(\S+)} $text]]
set violators [lmap {match name} $violators {set name}]
set violators [lsort -unique $violators]
if {[llength $violators] != $count} {
    error "check_antennas counts $count nets, but $report names [llength $violators]"
}

set changed {}
set source [open $::env(CONFIG_ECO_ROUTE_NETS)]
while {[gets $source line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend changed [lindex $line 0]
}
close $source
foreach name $violators {
    if {$name ni $changed} {
        error "held net $name breaks the antenna rules"
    }
}

set file [open $list w]
foreach name $violators {
    puts $file $name
}
close $file
puts "antennas: $count nets break the rules in $from"
