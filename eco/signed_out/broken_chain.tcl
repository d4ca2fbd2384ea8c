# ----------------------------------------------------------------------------
# broken_chain.tcl  One new flop's scan data pin on its own output
# ----------------------------------------------------------------------------

set flop [[ord::get_db_block] findInst {u_requantizer.negative$_DFF_PN0_}]
set scan_data [$flop findITerm SCD]
$scan_data disconnect
$scan_data connect [[$flop findITerm Q] getNet]
