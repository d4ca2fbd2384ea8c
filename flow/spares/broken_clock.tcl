# ----------------------------------------------------------------------------
# broken_clock.tcl  A start register with its clock pin left open
# ----------------------------------------------------------------------------

[[[ord::get_db_block] findInst {g_lane\[0\].u_lane.lane_enable$_DFF_PN0_}] findITerm CLK] disconnect
