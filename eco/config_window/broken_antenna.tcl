# ----------------------------------------------------------------------------
# broken_antenna.tcl  Routed copy with a long stub on a changed net
# ----------------------------------------------------------------------------

source eco/config_window/common.tcl

read_db $build/4_route.odb
set block [ord::get_db_block]

# A stub of 400 um on Metal1 at the spare gate farthest from its driver,
# whose Metal1 reaches the driver only through the layers above, breaks the
# antenna rules on a net that the change routed. The round's routing of the
# net takes the stub away again.
set net    [$block findNet config_window_open_n]
set driver [center [[[driver_of $net] getInst] getBBox]]
set gate   ""
foreach load [loads_of $net] {
    set far [distance $driver [center [$load getBBox]]]
    if {$gate eq "" || $far > $farthest} {
        set gate $load
        set farthest $far
    }
}
lassign [center [$gate getBBox]] x y

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[[ord::get_db] getTech] findLayer Metal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 400]}] $y
$encoder end

set antennas [check_antennas -report_file $build/reports/4_route_antennas.txt]
if {$antennas != 1} {
    error "the stub on [[$gate getInst] getName]/[[$gate getMTerm] getName] leaves $antennas nets that break the antenna rules, not one"
}
checkpoint 4_route
puts "broken route: a stub of 400 um on [[$gate getInst] getName]/[[$gate getMTerm] getName] ([$net getName])"
