# ----------------------------------------------------------------------------
# route.tcl  Incremental global and detailed routing of the touched nets
# ----------------------------------------------------------------------------

source eco/signed_out/common.tcl

load_corners 3_place
source $platform/setRC.tcl
set_dont_use $flow(dont_use)

set before [snapshot]
layers

# ============================================================================
# Routing
# ============================================================================

set rerouted [route_touched 4_route_drc]
set antennas [check_antennas -report_file $build/reports/4_route_antennas.txt]

# ============================================================================
# Checks and checkpoint
# ============================================================================

patch 4_route
check_macros
checkpoint 4_route

read_extraction 4_route {slow fast}
stage_figures 4_route $before [list \
    "antennas: $antennas nets break the rules after routing" \
    "timing: extracted wires"] $rerouted
