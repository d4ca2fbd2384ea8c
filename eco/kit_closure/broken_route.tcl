# ----------------------------------------------------------------------------
# broken_route.tcl  A start cell moved by one site after routing
# ----------------------------------------------------------------------------

set cell [[ord::get_db_block] findInst _17490_]
lassign [$cell getLocation] x y
$cell setLocation [expr {$x + [ord::microns_to_dbu 0.48]}] $y
