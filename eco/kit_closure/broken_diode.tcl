# ----------------------------------------------------------------------------
# broken_diode.tcl  A buffer added in a round of antenna repair
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] broken_buffer]
$buffer setLocation {*}[[$block findInst signed_out_input_s_axil_wdata_26] getLocation]
$buffer setPlacementStatus PLACED
