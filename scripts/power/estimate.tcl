# ----------------------------------------------------------------------------
# estimate.tcl  Placement-based parasitics of an unrouted DEF
# ----------------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/power/estimate.tcl, with
# ESTIMATE_LEFS, ESTIMATE_LIBS, ESTIMATE_DEF, ESTIMATE_SDC, ESTIMATE_RC and
# ESTIMATE_SPEF in the environment.

foreach lef $env(ESTIMATE_LEFS) {
    read_lef $lef
}
foreach library $env(ESTIMATE_LIBS) {
    read_liberty $library
}
read_def $env(ESTIMATE_DEF)

# Clock nets take their own wire RC, and are only estimated once their
# clocks are propagated
read_sdc $env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
source $env(ESTIMATE_RC)

# Each net is a Steiner tree over its pins' placed locations
estimate_parasitics -placement -spef_file $env(ESTIMATE_SPEF)
