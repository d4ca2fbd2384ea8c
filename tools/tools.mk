# ----------------------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis
# ============================================================================

# The synthesis script reads the FLOW_* variables of the Makefile.
SYNTHESIS = gatesyn --run-record $(BUILD)/logs/1_synth.run.json tools/synth.tcl

# ============================================================================
# Layout
# ============================================================================

LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# Options of laypnr's own, which the placement and back-end stages add to
# OpenROAD's
LAYOUT_HOOKS = tools/layout_hooks.tcl
export FLOW_HOOKS = $(LAYOUT_HOOKS)

# ============================================================================
# Equivalence
# ============================================================================

# Arguments: level, netlist, RTL files
EQUIVALENCE = tools/equivalence.sh

# ============================================================================
# Simulation
# ============================================================================

# Arguments: file list, top module, plusargs
SIMULATE_GATES = tools/simulate_gates.sh
SIMULATE_BENCH = tools/simulate_bench.sh

# ============================================================================
# Versions
# ============================================================================

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version
