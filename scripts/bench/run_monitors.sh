#!/bin/bash
# ----------------------------------------------------------------------------
# run_monitors.sh  Testbench runs with the internal monitors bound
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/bench/run_monitors.sh [-p PATCH] [-t TEST] FOLDER from the
# project root. Runs every plusargs entry of designs/conv_top_125.json, or only
# those of +test=TEST, with tb/monitors.sv beside the testbench. PATCH is
# applied to a copy of rtl/ in FOLDER. A run passes when the simulator exits
# 0, the bench prints BENCH PASS and the monitors print MONITORS PASS with
# no MONITOR ERROR. MONITOR_SIMULATOR (default tools/simulate_bench.sh) and
# THREADS (default 4) may be set.

fail() {
    echo "monitors: ERROR $*"
    exit 1
}

patch_file=""
only_test=""
while getopts "p:t:" option; do
    case $option in
        p) patch_file=$OPTARG ;;
        t) only_test=$OPTARG ;;
        *) echo "usage: $0 [-p PATCH] [-t TEST] FOLDER"; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
if [ $# -ne 1 ]; then
    echo "usage: $0 [-p PATCH] [-t TEST] FOLDER"
    exit 2
fi
folder=$1
simulator=${MONITOR_SIMULATOR:-tools/simulate_bench.sh}
export THREADS=${THREADS:-4}

# ============================================================================
# Inputs
# ============================================================================

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
design=designs/conv_top_125.json
monitors=tb/monitors.sv

for file in "$design" "$monitors" "$simulator" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
    [ -f "$file" ] || fail "missing $file"
done
for tool in python3 timeout patch; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Sign-off's bench must never see the monitors
if python3 -c 'import json, sys; sys.exit(not any("monitors" in f for f in json.load(open(sys.argv[1]))["bench"]["files"]))' \
        "$design"; then
    fail "$design lists $monitors among the bench files"
fi

listing() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
key = sys.argv[2]
values = {"rtl": design["files"], "bench": design["bench"]["files"], "plusargs": design["bench"]["plusargs"],
          "top": [design["bench"]["top"]], "period": [str(design["clocks"][0]["period_ns"])]}[key]
print("\n".join(values))' "$design" "$1"
}

mapfile -t rtl < <(listing rtl)
mapfile -t bench < <(listing bench)
mapfile -t runs < <(listing plusargs)
bench_top=$(listing top)
period=$(listing period)
[ "${#rtl[@]}" -gt 0 ] || fail "$design lists no RTL"
[ "${#bench[@]}" -gt 0 ] || fail "$design lists no bench file"
[ "${#runs[@]}" -gt 0 ] || fail "$design lists no bench run"
for file in "${rtl[@]}" "${bench[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

if [ -n "$only_test" ]; then
    selected=()
    for plusargs in "${runs[@]}"; do
        case " $plusargs " in
            *" +test=$only_test "*) selected+=("$plusargs") ;;
        esac
    done
    [ "${#selected[@]}" -gt 0 ] || fail "$design has no run +test=$only_test"
    runs=("${selected[@]}")
fi

rm -rf "$folder"
mkdir -p "$folder"

# ============================================================================
# Patched copy
# ============================================================================

# The patch must apply whole and change at least one RTL file, or the run
# would judge the unchanged design.
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "missing $patch_file"
    mkdir -p "$folder/copy"
    cp -r rtl "$folder/copy/rtl"
    patch -s -p1 -d "$folder/copy" --forward --no-backup-if-mismatch < "$patch_file" \
        || fail "$patch_file does not apply to rtl/"
    diff -r -q rtl "$folder/copy/rtl" > "$folder/patched.txt" && fail "$patch_file changes no RTL file"
    echo "monitors: $patch_file applied to $folder/copy/rtl"
    rtl=("${rtl[@]/#rtl\//$folder/copy/rtl/}")
fi

# ============================================================================
# File list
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
    printf '%s\n' "${bench[@]}"
    echo "$monitors"
} > "$folder/files.f"

# ============================================================================
# Runs
# ============================================================================

failed=0
started=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$folder/$name.log
    status=0
    begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 600 "$simulator" "$folder/files.f" "$bench_top" $plusargs "+period_ns=$period" > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)

    verdict=pass
    if [ "$status" -eq 124 ]; then
        verdict="FAIL, timed out"
    elif [ "$status" -ne 0 ]; then
        verdict="FAIL, exit status $status"
    elif ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
        verdict="FAIL, no BENCH PASS"
    elif grep -q "^MONITOR ERROR" "$log" || ! grep -q "^MONITORS PASS" "$log"; then
        verdict="FAIL, monitor errors"
    fi
    printf 'monitors: %-28s %-26s %6.1f s\n' "$name" "$verdict" "$seconds"
    if [ "$verdict" != pass ]; then
        failed=$((failed + 1))
        grep -E "^(MONITOR ERROR|MONITORS FAIL|BENCH FAIL)" "$log" | head -n 12 || tail -n 12 "$log"
    fi
done
total=$(echo "$(date +%s.%N) - $started" | bc)

if [ "$failed" -ne 0 ]; then
    printf 'monitors: %d of %d runs failed, %.1f s, logs in %s\n' "$failed" "${#runs[@]}" "$total" "$folder"
    exit 1
fi
printf 'monitors: all %d runs passed, %.1f s\n' "${#runs[@]}" "$total"
