# ----------------------------------------------------------------------------
# broken_far.tcl  A spare of cluster 00 moved 100 um from its cluster
# ----------------------------------------------------------------------------

set cell [[ord::get_db_block] findInst spare_00_inv_2_0]
lassign [$cell getLocation] x y
$cell setLocation [expr {$x + [ord::microns_to_dbu 100.0]}] $y
