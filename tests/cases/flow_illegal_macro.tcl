# ----------------------------------------------------------------------------
# flow_illegal_macro.tcl  A memory placed across the core edge
# ----------------------------------------------------------------------------

# Deliberately bad: a kit memory is added to the tile's floorplan, fixed
# half outside the core in an orientation the tile does not allow, so the
# floorplan step must stop.
set memory RM_IHPSG13_1P_64x64_c2_bm_bist
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$memory.lef
set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $memory] u_misplaced]
$inst setOrient R90
$inst setLocation [ord::microns_to_dbu -40] [ord::microns_to_dbu 100]
$inst setPlacementStatus FIRM
