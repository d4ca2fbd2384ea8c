# ----------------------------------------------------------------------------
# broken_port.tcl  The port cell put back 100 um from its pin
# ----------------------------------------------------------------------------

set cell [[ord::get_db_block] findInst signed_out_input_s_axil_wdata_26]
lassign [$cell getLocation] x y
$cell setLocation $x [expr {$y - [ord::microns_to_dbu 100.8]}]
