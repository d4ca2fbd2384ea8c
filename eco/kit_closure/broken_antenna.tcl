# ----------------------------------------------------------------------------
# broken_antenna.tcl  Routed top with a long stub on a port cell's gate
# ----------------------------------------------------------------------------

source eco/kit_closure/common.tcl

read_db $::env(KIT_ECO_ROUTED)
set block [ord::get_db_block]

# A port net has no driver diffusion in the top, so a stub of 400 um on
# Metal1 at its first cell's gate breaks the cumulative area rule there.
# The round's routing of the net takes the stub away again.
set net  [[$block findBTerm $kit(port)] getNet]
set gate [lindex [loads_of $net] 0]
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
write_db $build/4_route.odb
puts "broken route: a stub of 400 um on [[$gate getInst] getName]/[[$gate getMTerm] getName] ([$net getName])"
