# ----------------------------------------------------------------------------
# power.tcl  Power of one workload from simulated activity
# ----------------------------------------------------------------------------

# Usage: sta -no_init -exit scripts/power/power.tcl, with POWER_LIBS,
# POWER_NETLISTS, POWER_TOP, POWER_SDC, POWER_SAIF and POWER_SCOPE in the
# environment. The reports go to standard output.

# ============================================================================
# Design
# ============================================================================

foreach library $env(POWER_LIBS) {
    read_liberty $library
}
foreach netlist $env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $env(POWER_TOP)
read_sdc $env(POWER_SDC)

# ============================================================================
# Activity
# ============================================================================

read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)

# ============================================================================
# Reports
# ============================================================================

# Kit memories, by the prefix of their cell names
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]

puts "== annotation"
report_activity_annotation -report_unannotated

puts "== design"
report_power -digits 6

puts "== memories [llength $memories]"
if {[llength $memories] > 0} {
    report_power -instances $memories -digits 6
}

puts "== end"
