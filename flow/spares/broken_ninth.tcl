# ----------------------------------------------------------------------------
# broken_ninth.tcl  Placed clusters with one gate too many in cluster 00
# ----------------------------------------------------------------------------

source flow/spares/common.tcl

read_db $::env(SPARE_ECO_BROKEN_PLACE)

# A two-input gate beside the cluster's first cell gives cluster 00 33
# inputs for its four tie cells
set block [ord::get_db_block]
set first [lindex [dict get [spare_clusters] 0] 0]
set inst  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_2] spare_00_nand2_2_extra]
$inst setLocation {*}[$first getLocation]
$inst setPlacementStatus PLACED
mark_spare $inst 0
write_db $build/2_place.odb
