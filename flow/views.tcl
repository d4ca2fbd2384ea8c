# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing model of a hardened level
# ----------------------------------------------------------------------------

source flow/common.tcl

# One corner a session: with several corners loaded, the fast model would
# take the slow corner's clock-to-output delays and hide hold at the parent.
set corner $::env(FLOW_CORNER)
set corner_libs {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
read_liberty $platform/lib/[dict get $corner_libs $corner].lib
foreach lib $::env(FLOW_VIEW_LIBS) {
    read_liberty $lib
}
read_db $build/$::env(FLOW_VIEW_STAGE).odb

# The models are written without set_driving_cell, which would count the
# input driver into every arc of the model.
set views $build/views
file mkdir $views
set source [open $::env(FLOW_SDC)]
set target [open $views/$level.views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $views/$level.views.sdc

# A routed stage is timed on its extracted wires, an earlier one on
# placement estimates
source $platform/setRC.tcl
if {[string match 6_* $::env(FLOW_VIEW_STAGE)]} {
    read_extraction views_$corner $corner
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
