#!/bin/bash
# ----------------------------------------------------------------------------
# run_scan_top.sh  Shift test of the top's scan chains
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/scan/run_scan_top.sh TOP_NETLIST TILE_NETLIST TOP_CHAINS
# TILE_CHAINS FOLDER [top|tile ELEMENT] from the project root. The last two
# arguments break the chain at a flop or lockup latch of that netlist. The
# simulator command (tools/simulate_gates.sh) may be set in SCAN_SIMULATOR,
# its time limit in seconds in SCAN_TIMEOUT (default 600), and THREADS
# (default 4).

fail() {
    echo "scan: ERROR $*"
    exit 1
}

if [ $# -ne 5 ] && [ $# -ne 7 ]; then
    echo "usage: $0 TOP_NETLIST TILE_NETLIST TOP_CHAINS TILE_CHAINS FOLDER [top|tile ELEMENT]"
    exit 2
fi
top_netlist=$1
tile_netlist=$2
top_chains=$3
tile_chains=$4
folder=$5
break_level=${6:-}
break_at=${7:-}
simulator=${SCAN_SIMULATOR:-tools/simulate_gates.sh}
time_limit=${SCAN_TIMEOUT:-600}
export THREADS=${THREADS:-4}

case $break_level in
    "" | top | tile) ;;
    *) fail "the chain can be broken in the top or the tile netlist, not in $break_level" ;;
esac

# ============================================================================
# Inputs
# ============================================================================

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
memories=$kit/sg13g2_sram/verilog
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
bench=scripts/scan/scan_top_tb.sv

inputs=("$top_netlist" "$tile_netlist" "$top_chains" "$tile_chains")
for file in "${inputs[@]}" "$liberty" "$bench" "$simulator" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
        scripts/scan/trace_chains.py scripts/scan/prepare_netlist.py; do
    [ -f "$file" ] || fail "missing $file"
done
for tool in python3 timeout md5sum; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

rm -rf "$folder"
mkdir -p "$folder"
md5sum "${inputs[@]}" > "$folder/inputs.md5"

# ============================================================================
# Chains in the netlists
# ============================================================================

# The lengths come from the netlists and must agree with both chain files
python3 scripts/scan/trace_chains.py --liberty "$liberty" \
    --top "$top_netlist" --tile "$tile_netlist" \
    --top-chains "$top_chains" --tile-chains "$tile_chains" \
    --lengths "$folder/lengths.txt" > "$folder/trace.log" 2>&1 \
    || { tail -n 5 "$folder/trace.log"; fail "the chains could not be traced, see $folder/trace.log"; }
cat "$folder/trace.log"

# The chains shift at the period that the constraints give
period_ns=$(scripts/timing/period.sh shift_period) || fail "no shift period"
plusargs=("+period_ns=$period_ns")
mask=0
while read -r chain cycles inverted; do
    plusargs+=("+length$chain=$cycles")
    mask=$((mask | inverted << chain))
done < "$folder/lengths.txt"
[ "${#plusargs[@]}" -eq 9 ] || fail "$folder/lengths.txt gives $((${#plusargs[@]} - 1)) chains, expected 8"
plusargs+=("+inverted=$mask")

# ============================================================================
# Netlist copies
# ============================================================================

top_options=()
tile_options=()
if [ "$break_level" = top ]; then
    top_options=(--break-at "$break_at")
elif [ "$break_level" = tile ]; then
    tile_options=(--break-at "$break_at")
fi
python3 scripts/scan/prepare_netlist.py "$top_netlist" "$folder/conv_top.v" "${top_options[@]}" \
    || fail "could not prepare $top_netlist"
python3 scripts/scan/prepare_netlist.py "$tile_netlist" "$folder/conv_tile.v" "${tile_options[@]}" \
    || fail "could not prepare $tile_netlist"

# The SRAMs hold no scan flops and run on the kit's functional models
models=()
for memory in $(grep -ho "^ *RM_IHPSG13_[A-Za-z0-9_]*" "$top_netlist" | sort -u); do
    [ -f "$memories/$memory.v" ] || fail "no model of $memory"
    models+=("$memories/$memory.v")
done
[ "${#models[@]}" -gt 0 ] || fail "$top_netlist holds no SRAM"

{
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${models[@]}"
    echo "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
    echo "$folder/conv_top.v"
    echo "$folder/conv_tile.v"
    echo "$bench"
} > "$folder/files.f"

# ============================================================================
# Simulation
# ============================================================================

log=$folder/simulation.log
status=0
timeout "$time_limit" "$simulator" "$folder/files.f" scan_top_tb "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep "^scan:" "$log" || true

if [ "$status" -eq 124 ]; then
    fail "the simulation timed out after $time_limit s, see $log"
fi
md5sum --quiet -c "$folder/inputs.md5" > /dev/null 2>&1 \
    || fail "the netlists or chain files changed during the run, so it must be repeated"
if [ "$(grep -c "^scan: chain [0-7] expected " "$log")" -ne 8 ]; then
    tail -n 20 "$log" | grep -v "^scan:" || true
    fail "the simulation reported on fewer than 8 chains (exit status $status), see $log"
fi
if [ "$status" -ne 0 ] || ! grep -q "^scan: PASS, 8 of 8 chains" "$log"; then
    fail "the shift test failed (exit status $status), see $log"
fi
echo "scan: all 8 chains of $top_netlist passed"
