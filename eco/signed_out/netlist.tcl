# ----------------------------------------------------------------------------
# netlist.tcl  Connection list of the patched top's netlist
# ----------------------------------------------------------------------------

source flow/common.tcl

read_views
read_verilog $::env(ECO_NETLIST)
link_design $top

set block [ord::get_db_block]
set file  [open $::env(ECO_CONNECTIONS) w]

foreach bterm [$block getBTerms] {
    puts $file [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]]
}

set cells 0
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    puts $file [list cell [$inst getName] [[$inst getMaster] getName] $pins]
    incr cells
}
close $file
puts "netlist: $cells cells and [llength [$block getBTerms]] ports of $::env(ECO_NETLIST)"
