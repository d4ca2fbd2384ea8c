# ----------------------------------------------------------------------------
# broken_added.tcl  A buffer added beside the resized cells
# ----------------------------------------------------------------------------

set sized  [[ord::get_db_block] findInst _17489_]
set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_1] kit_closure_broken_buffer]
$buffer setLocation {*}[$sized getLocation]
$buffer setPlacementStatus PLACED
