# ----------------------------------------------------------------------------
# broken_violator.tcl  A port buffer of eight loads at the smallest size
# ----------------------------------------------------------------------------

replace_cell input7530 sg13g2_buf_1
