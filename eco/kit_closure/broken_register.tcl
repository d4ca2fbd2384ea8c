# ----------------------------------------------------------------------------
# broken_register.tcl  One start register renamed
# ----------------------------------------------------------------------------

[[ord::get_db_block] findInst {u_requantizer.product_high\[30\]$_DFF_PN0_}] rename kit_closure_renamed_flop
