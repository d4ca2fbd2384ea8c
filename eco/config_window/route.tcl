# ----------------------------------------------------------------------------
# route.tcl  Routing of the changed nets below the held masks
# ----------------------------------------------------------------------------

source eco/config_window/common.tcl
source eco/held_route.tcl

set from   $::env(CONFIG_ECO_ROUTE_FROM)
set stage  $::env(CONFIG_ECO_ROUTE_STAGE)
read_db $from

set source [open $::env(CONFIG_ECO_ROUTE_NETS)]
set names {}
while {[gets $source line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names [lindex $line 0]
}
close $source

# The listed nets lose their wires here when the antenna stage routes them
# again
foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

lassign $config(route_layers) bottom top
route_listed $names $bottom $top $build/reports/${stage}_drc.rpt $build/${stage}_scratch.def
