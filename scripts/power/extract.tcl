# ----------------------------------------------------------------------------
# extract.tcl  Typical parasitics of a routed DEF
# ----------------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/power/extract.tcl, with
# EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_RULES and EXTRACT_SPEF in the
# environment.

foreach lef $env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $env(EXTRACT_DEF)

# The rules hold one model, taken as the typical corner
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $env(EXTRACT_RULES)
write_spef $env(EXTRACT_SPEF)
