#!/bin/bash
# ----------------------------------------------------------------------------
# run_fourstate.sh  Four-state reset simulation of conv_top
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/fourstate/run_fourstate.sh VARIANT FOLDER [TILE_NETLIST [TOP_NETLIST]]
# from the project root. The variant rtl runs the RTL, netlist puts the tile
# netlist in place of the tile RTL, and gates runs both netlists. The variants
# broken (the RTL without the reset of m_axis_tlast) and netlist-broken (the
# tile netlist without the reset of lane 0's compare flop) must fail.
# FOURSTATE_SIMULATOR (default tools/simulate_fourstate.sh), THREADS (default
# 2), FOURSTATE_CYCLES (default 400) and FOURSTATE_DESIGN (the design file
# that lists the RTL, default designs/conv_top_125.json) may be set.

fail() {
    echo "fourstate: ERROR $*"
    exit 1
}

if [ $# -lt 2 ] || [ $# -gt 4 ]; then
    echo "usage: $0 rtl|netlist|gates|broken|netlist-broken FOLDER [TILE_NETLIST [TOP_NETLIST]]"
    exit 2
fi
variant=$1
folder=$2
tile_netlist=${3:-build/conv_tile_125/6_final.v}
top_netlist=${4:-build/conv_top_125/6_final.v}
simulator=${FOURSTATE_SIMULATOR:-tools/simulate_fourstate.sh}
cycles=${FOURSTATE_CYCLES:-400}
design=${FOURSTATE_DESIGN:-designs/conv_top_125.json}
export THREADS=${THREADS:-2}

case $variant in
    rtl | netlist | gates | broken | netlist-broken) ;;
    *) fail "unknown variant $variant" ;;
esac

# ============================================================================
# Inputs
# ============================================================================

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=scripts/fourstate/fourstate_tb.sv

for file in "$design" "$bench" "$simulator" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
    [ -f "$file" ] || fail "missing $file"
done
command -v python3 > /dev/null || fail "python3 is not installed"
command -v timeout > /dev/null || fail "timeout is not installed"

# The clocks run at the period that the constraints give
period_ns=$(scripts/timing/period.sh clk_period) || fail "no clk period"

rm -rf "$folder"
mkdir -p "$folder"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$design")
[ "${#rtl[@]}" -gt 0 ] || fail "$design lists no RTL"
for file in "${rtl[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# ============================================================================
# Variant
# ============================================================================

# The tile netlist replaces the tile's three modules. Its flop outputs are
# delayed as in the scan test, so that a flop on a later clock buffer cannot
# take its neighbour's new value in the same time step. Spare cells
# (spare_*) are simulated as placed. Their outputs are open, so none of them
# can make a watched output unknown, and the copy leaves spare flops as
# they are.
if [ "$variant" != rtl ] && [ "$variant" != broken ]; then
    [ -f "$tile_netlist" ] || fail "missing $tile_netlist"
    grep -q "^module conv_tile\b" "$tile_netlist" || fail "$tile_netlist has no module conv_tile"
    [ -f scripts/scan/prepare_netlist.py ] || fail "missing scripts/scan/prepare_netlist.py"
    if [ "$variant" = netlist-broken ]; then
        python3 scripts/fourstate/remove_reset.py "$tile_netlist" "$folder/conv_tile_broken.v" \
            'g_lane[0].u_lane.below' || fail "could not remove the reset in $tile_netlist"
        tile_netlist=$folder/conv_tile_broken.v
    fi
    python3 scripts/scan/prepare_netlist.py "$tile_netlist" "$folder/conv_tile.v" \
        || fail "could not prepare $tile_netlist"
    kept=()
    for file in "${rtl[@]}"; do
        case $file in
            rtl/conv_tile.v | rtl/lane.v | rtl/booth_encoder.v) ;;
            *) kept+=("$file") ;;
        esac
    done
    [ $((${#rtl[@]} - ${#kept[@]})) -eq 3 ] || fail "the tile's three RTL files are not all in $design"
    rtl=("${kept[@]}" "$folder/conv_tile.v")
fi

# The top netlist holds the tiles as instances and the memories as macros
if [ "$variant" = gates ]; then
    [ -f "$top_netlist" ] || fail "missing $top_netlist"
    grep -q "^module conv_top\b" "$top_netlist" || fail "$top_netlist has no module conv_top"
    grep -q "^ *conv_tile " "$top_netlist" || fail "$top_netlist has no conv_tile instance"
    python3 scripts/scan/prepare_netlist.py "$top_netlist" "$folder/conv_top.v" \
        || fail "could not prepare $top_netlist"
    rtl=("$folder/conv_top.v" "$folder/conv_tile.v")
fi

# The copy loses exactly the one reset assignment, or the variant fails
if [ "$variant" = broken ]; then
    source=rtl/stream_out.v
    line='            m_axis_tlast <= 1'"'"'b0;'
    [ -f "$source" ] || fail "missing $source"
    [ "$(grep -cxF "$line" "$source")" -eq 1 ] || fail "$source has no single reset line of m_axis_tlast"
    grep -vxF "$line" "$source" > "$folder/stream_out.v"
    rtl=("${rtl[@]/#rtl\/stream_out.v/$folder/stream_out.v}")
    printf '%s\n' "${rtl[@]}" | grep -qxF "$folder/stream_out.v" || fail "$source is not in $design"
    echo "fourstate: reset of m_axis_tlast removed in $folder/stream_out.v"
    diff "$source" "$folder/stream_out.v" || true
fi

# ============================================================================
# Simulation
# ============================================================================

models=()
for memory in $(grep -ho "RM_IHPSG13_[A-Za-z0-9_]*" "${rtl[@]}" | sort -u); do
    [ -f "$memories/$memory.v" ] || fail "no model of $memory"
    models+=("$memories/$memory.v")
done
[ "${#models[@]}" -eq 5 ] || fail "expected the models of 5 memory kinds, found ${#models[@]}"

{
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${models[@]}"
    echo "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
    printf '%s\n' "${rtl[@]}"
    echo "$bench"
} > "$folder/files.f"

log=$folder/simulation.log
status=0
timeout 900 "$simulator" "$folder/files.f" fourstate_tb +cycles="$cycles" +period_ns="$period_ns" > "$log" 2>&1 || status=$?
grep "^fourstate:" "$log" || true

if [ "$status" -eq 124 ]; then
    fail "$variant: the simulation timed out, see $log"
fi
if [ "$status" -ne 0 ] || ! grep -q "^fourstate: PASS" "$log"; then
    tail -n 20 "$log" | grep -v "^fourstate:" || true
    fail "$variant: exit status $status, see $log"
fi
echo "fourstate: $variant passed"
