# ----------------------------------------------------------------------------
# broken_extra.tcl  One more start cell resized
# ----------------------------------------------------------------------------

replace_cell _17490_ sg13g2_inv_2
