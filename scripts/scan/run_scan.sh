#!/bin/bash
# ----------------------------------------------------------------------------
# run_scan.sh  Shift test of a tile netlist's scan chains
# ----------------------------------------------------------------------------
set -euo pipefail

# Arguments: netlist, chain file of the scan stage, work folder, and
# optionally a flop at which the chain is broken. The simulator command
# (tools/simulate_gates.sh) may be set in SCAN_SIMULATOR.
netlist=$1
chains=$2
work=$3
break_at=${4:-}
simulator=${SCAN_SIMULATOR:-tools/simulate_gates.sh}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period_ns=$(scripts/timing/period.sh shift_period)

rm -rf "$work"
mkdir -p "$work"

options=()
if [ -n "$break_at" ]; then
    options=(--break-at "$break_at")
fi
python3 scripts/scan/prepare_netlist.py "$netlist" "$work/netlist.v" "${options[@]}"

length0=$(awk '$1 == 0' "$chains" | wc -l)
length1=$(awk '$1 == 1' "$chains" | wc -l)
if [ "$length0" -eq 0 ] || [ "$length1" -eq 0 ]; then
    echo "scan: $chains lists no flops for one of the chains"
    exit 1
fi

cat > "$work/files.f" <<FILES
-v $cells/sg13g2_udp.v
-v $cells/sg13g2_stdcell.v
$work/netlist.v
scripts/scan/scan_tb.sv
FILES

"$simulator" "$work/files.f" scan_tb +period_ns="$period_ns" +length0="$length0" +length1="$length1" 2>&1 \
    | tee "$work/simulation.log"
