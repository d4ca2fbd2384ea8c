#!/bin/bash
# ----------------------------------------------------------------------------
# bench_broken.sh  Window cases of the testbench on release 1.4's RTL
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: eco/config_window/bench_broken.sh SOURCE FOLDER TEST:PART:MESSAGE...
# from the project root. SOURCE holds the RTL and testbench to run. Each
# entry runs its part of the configuration window alone (+window=PART) with
# the plusargs of +test=TEST in the design description, and must fail with
# a BENCH FAIL line that contains MESSAGE. SIMULATOR (default
# tools/simulate_bench.sh) and THREADS (default 4) may be set.

fail() {
    echo "config-eco-bench: ERROR $*"
    exit 1
}

if [ $# -lt 3 ]; then
    echo "usage: $0 SOURCE FOLDER TEST:PART:MESSAGE..."
    exit 2
fi
source=$1
folder=$2
shift 2
simulator=${SIMULATOR:-tools/simulate_bench.sh}
export THREADS=${THREADS:-4}

# ============================================================================
# Inputs
# ============================================================================

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
design=designs/conv_top_config.json

for file in "$design" "$simulator" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
    [ -f "$file" ] || fail "missing $file"
done
for tool in python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# The description names the patched copy; the same files are taken from SOURCE
listing() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
prefix = "build/conv_top_config/source/"
key = sys.argv[2]
if key == "files":
    names = design["files"] + design["bench"]["files"]
    for name in names:
        if not name.startswith(prefix):
            sys.exit(f"{name} is not in {prefix}")
    print("\n".join(sys.argv[3] + "/" + name[len(prefix):] for name in names))
elif key == "top":
    print(design["bench"]["top"])
elif key == "period":
    print(design["clocks"][0]["period_ns"])
else:
    runs = [run for run in design["bench"]["plusargs"] if f"+test={sys.argv[3]}" in run.split()]
    if len(runs) != 1:
        sys.exit(f"{len(runs)} runs of +test={sys.argv[3]}")
    print(runs[0])' "$design" "$@"
}

mapfile -t sources < <(listing files "$source")
[ "${#sources[@]}" -gt 0 ] || fail "$design lists no files"
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
bench_top=$(listing top)
period=$(listing period)

rm -rf "$folder/runs"
mkdir -p "$folder/runs"

models=()
for memory in $(grep -ho "RM_IHPSG13_[A-Za-z0-9_]*" "$source"/rtl/*.v | sort -u); do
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
    printf '%s\n' "${sources[@]}"
} > "$folder/runs/files.f"

# ============================================================================
# Runs
# ============================================================================

for entry in "$@"; do
    test=${entry%%:*}
    rest=${entry#*:}
    part=${rest%%:*}
    message=${rest#*:}
    [ -n "$test" ] && [ -n "$part" ] && [ -n "$message" ] || fail "entry '$entry' is not TEST:PART:MESSAGE"
    plusargs=$(listing plusargs "$test") || fail "no single run +test=$test in $design"
    log=$folder/runs/$test.$part.log
    status=0
    # shellcheck disable=SC2086
    timeout 600 "$simulator" "$folder/runs/files.f" "$bench_top" $plusargs "+window=$part" "+period_ns=$period" \
        > "$log" 2>&1 || status=$?

    [ "$status" -ne 124 ] || fail "+test=$test +window=$part timed out, see $log"
    if grep -q "^BENCH PASS" "$log"; then
        fail "+test=$test +window=$part passed on $source"
    fi
    line=$(grep -m 1 "^BENCH FAIL" "$log" || true)
    if [ -z "$line" ]; then
        tail -n 12 "$log"
        fail "+test=$test +window=$part stopped without a BENCH FAIL line (exit status $status)"
    fi
    case $line in
        *"$message"*) ;;
        *) fail "+test=$test +window=$part failed, but not on '$message': $line" ;;
    esac
    echo "config-eco-bench: +test=$test +window=$part failed, as it must"
    echo "    $line"
done
