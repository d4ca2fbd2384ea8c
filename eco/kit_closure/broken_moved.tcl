# ----------------------------------------------------------------------------
# broken_moved.tcl  One start register moved by one site
# ----------------------------------------------------------------------------

set flop [[ord::get_db_block] findInst {u_requantizer.product_high\[30\]$_DFF_PN0_}]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + [ord::microns_to_dbu 0.48]}] $y
