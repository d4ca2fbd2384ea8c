# ----------------------------------------------------------------------------
# conv_top.picture.tcl  Picture of the placed top
# ----------------------------------------------------------------------------

# The router's database does not open here, so the picture is drawn from the
# placed DEF and the views it was made with.
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_BUILD)/4_3_detail.def

# The TopMetal1 and TopMetal2 straps cover the whole core and would hide the
# cells, so the supply nets are left out. Below 900 pixels the cells are too
# small to be drawn at all, so the full picture is reduced to 16 colours
# instead of being made narrower.
set full $::env(FLOW_BUILD)/conv_top_placed_full.png
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $full
exec pngquant --force --output runs/conv_top_placed.png 16 $full
