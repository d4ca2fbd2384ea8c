# ----------------------------------------------------------------------------
# load.tcl  Routed wires of the listed nets into their database
# ----------------------------------------------------------------------------

source eco/config_window/common.tcl
source eco/held_route.tcl

read_db $::env(CONFIG_ECO_LOAD_FROM)

set source [open $::env(CONFIG_ECO_ROUTE_NETS)]
set names {}
while {[gets $source line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names [lindex $line 0]
}
close $source

# The nets lose their old wires in the database too, as in the session that
# routed them
foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set encoded [encode_def_wires $::env(CONFIG_ECO_LOAD_DEF) $names]
puts "$encoded nets take their wires from $::env(CONFIG_ECO_LOAD_DEF)"
checkpoint $::env(CONFIG_ECO_LOAD_STAGE)
