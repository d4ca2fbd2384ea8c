# ----------------------------------------------------------------------------
# picture.tcl  Picture of a placed or routed layout
# ----------------------------------------------------------------------------

set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_EXTRA_LEFS) {
    read_lef $lef
}
set stage 4_3_detail
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
    set stage $::env(FLOW_PICTURE_STAGE)
}
read_def $build/$stage.def

# Cell outlines and the pin layer only, since the supply rails and stripes
# cover every row. A routed layout shows its signal layers instead.
set hidden {Metal1 Metal2 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2}
if {$stage ne "4_3_detail"} {
    set hidden {Metal1 Metal5 TopMetal1 TopMetal2 Via1 Via4 TopVia1 TopVia2}
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 560 {*}$options $::env(FLOW_PICTURE)
