# ----------------------------------------------------------------------------
# broken_drc.tcl  One short left in a router report
# ----------------------------------------------------------------------------

# A second antenna round is taken to have left a new cell's output shorted
# to the supply at its pin, in the report that the round's routing writes.
set block [ord::get_db_block]
set pin   NULL
foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin $iterm
            break
        }
    }
    if {$pin ne "NULL"} break
}
set supply [lindex [lmap net [$block getNets] {
    if {[$net getSigType] ne "POWER"} continue
    set net
}] 0]
set box [$pin getBBox]

set file [open $build/reports/6_antenna_drc_1.rpt w]
puts $file "violation type: Short"
puts $file "\tsrcs: net:[[$pin getNet] getName] net:[$supply getName]"
puts $file [format "\tbbox = ( %.3f, %.3f ) - ( %.3f, %.3f ) on Layer Metal1" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
close $file
