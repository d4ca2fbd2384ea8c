# ----------------------------------------------------------------------------
# picture.tcl  Picture of the placed layout
# ----------------------------------------------------------------------------

set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_EXTRA_LEFS) {
    read_lef $lef
}
read_def $build/4_3_detail.def

# Cell outlines and the pin layer only, since the supply rails and stripes
# cover every row
set options {}
foreach layer {Metal1 Metal2 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 560 {*}$options $::env(FLOW_PICTURE)
