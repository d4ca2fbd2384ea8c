# ----------------------------------------------------------------------------
# flow_unconnected_supply.tcl  One cell's power pin off its net
# ----------------------------------------------------------------------------

# Deliberately bad: after the supply connections, the first flop of lane 0
# loses its VDD connection, so the grid step must stop.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {g_lane\\\[0\\\]*} [$inst getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
