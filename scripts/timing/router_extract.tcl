# ----------------------------------------------------------------------------
# router_extract.tcl  Typical parasitics of a routed database
# ----------------------------------------------------------------------------

# Usage: the router's command with scripts/timing/router_extract.tcl, and
# EXTRACT_DATABASE, EXTRACT_RULES and EXTRACT_SPEF in the environment. The
# extraction is the one that the layout stages run on their own database.

read_db $env(EXTRACT_DATABASE)
extract_parasitics -ext_model_file $env(EXTRACT_RULES)
write_spef $env(EXTRACT_SPEF)
