#!/bin/bash
# ----------------------------------------------------------------------------
# bench_broken.sh  Testbench cases on broken RTL copies
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: tests/cases/bench_broken.sh [NAME...] from the project root, for
# every entry below or the ones named. THREADS (default 4) runs that many
# testbench runs at once.

fail() {
    echo "bench-broken: ERROR $*"
    exit 1
}

# ============================================================================
# Broken copies
# ============================================================================

# name             test    message of the run's BENCH FAIL line
entries="
reset_flag         resets  rst_n alone after random traffic: STATUS
layer_kept         resets  axil_rst_n alone after random traffic: register 010 reads
completion_leak    resets  axil_rst_n at clk edge -8 from a PLAN's completion: a completion inside the reset was reported
release_accept     resets  CONTROL write at clk edge -2 from the release of rst_n: STATUS
both_keep          resets  both resets in the window, then a write to 010: register 010 reads
core_command       edges   operation 1066: read of 008 gave 0000000d
axil_command       edges   operation 1220: read of 010 gave 00000000
window_queue       groups  queued WINDOW header at operation 412 of queue taken
"

design=designs/conv_top_125.json
config=signoff/conv_top_125.toml
folder=build/bench_broken
threads=${THREADS:-4}

for file in "$design" "$config"; do
    [ -f "$file" ] || fail "missing $file"
done
for tool in signoff patch python3; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
grep -q "^design = \"$design\"$" "$config" || fail "$config does not name $design"

selected=("$@")
chosen() {
    [ ${#selected[@]} -eq 0 ] && return 0
    local name
    for name in "${selected[@]}"; do
        [ "$name" = "$1" ] && return 0
    done
    return 1
}

# The copy's description and configuration, with every RTL file taken from
# the copy and nothing else changed
describe() {
    python3 - "$design" "$config" "$1" <<'EOF'
import json, os, sys

design_path, config_path, copy = sys.argv[1:4]
design = json.load(open(design_path))
files = []
for name in design["files"]:
    if not name.startswith("rtl/"):
        sys.exit(f"{name} is not in rtl/")
    moved = os.path.join(copy, name)
    if not os.path.isfile(moved):
        sys.exit(f"missing {moved}")
    files.append(moved)
design["files"] = files
with open(os.path.join(copy, "design.json"), "w") as stream:
    json.dump(design, stream, indent=2)

text = open(config_path).read()
line = f'design = "{design_path}"'
if text.count(line) != 1:
    sys.exit(f"{config_path} names its design {text.count(line)} times")
with open(os.path.join(copy, "conv_top_125.toml"), "w") as stream:
    stream.write(text.replace(line, f'design = "{copy}/design.json"'))
EOF
}

# ============================================================================
# Runs
# ============================================================================

mkdir -p "$folder"
record=$folder/lines.txt
: > "$record"
count=0

while read -r name test message; do
    [ -n "$name" ] || continue
    chosen "$name" || continue
    count=$((count + 1))
    patch_file=tests/cases/bench_$name.patch
    copy=$folder/$name
    [ -f "$patch_file" ] || fail "missing $patch_file"

    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    patch -p1 -s --no-backup-if-mismatch -d "$copy" < "$patch_file" \
        || fail "$patch_file does not apply"
    if diff -r -q rtl "$copy/rtl" > /dev/null; then
        fail "$patch_file changes nothing"
    fi
    describe "$copy" || fail "no description for $name"

    plusargs=$(python3 -c 'import json, sys
runs = [run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if f"+test={sys.argv[2]}" in run.split()]
if len(runs) != 1:
    sys.exit(f"{len(runs)} runs of +test={sys.argv[2]}")
print(runs[0])' "$design" "$test") || fail "no single run +test=$test in $design"
    run=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')

    status=0
    signoff run "$copy/conv_top_125.toml" --only bench -j "$threads" --out "$copy/signoff" \
        > "$copy/signoff.log" 2>&1 || status=$?
    [ "$status" -ne 0 ] || fail "$name passed sign-off's bench"
    grep -q "^SIGNOFF FAIL" "$copy/signoff.log" \
        || { tail -n 5 "$copy/signoff.log"; fail "$name: sign-off stopped without a verdict of FAIL (exit status $status)"; }

    log=$copy/signoff/bench/run.$run.log
    [ -f "$log" ] || fail "$name: no log of run $run"
    line=$(grep -m 1 "^BENCH FAIL" "$log" || true)
    [ -n "$line" ] || { tail -n 12 "$log"; fail "$name: run $run stopped without a BENCH FAIL line"; }
    case $line in
        *"$message"*) ;;
        *) fail "$name: run $run failed, but not on '$message': $line" ;;
    esac
    echo "bench-broken: $name failed run $run, as it must"
    echo "    $line"
    echo "$name $run: $line" >> "$record"
done <<< "$entries"

[ "$count" -gt 0 ] || fail "no entry named $*"
echo "bench-broken: $count broken copies failed, lines in $record"
