# ----------------------------------------------------------------------------
# broken_tie.tcl  A spare input of cluster 00 on a tie net of cluster 01
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set pin   [[$block findInst spare_00_nand2_2_0] findITerm A]
$pin disconnect
$pin connect [$block findNet spare_01_low_0]
