#!/bin/bash
# ----------------------------------------------------------------------------
# handoff_sdc_broken.sh  Routed SDC case analysis check on bad inputs
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

# Each level's routed SDC excerpt must pass against its mode constraints,
# and every copy below must fail with the check's own message.
folder=build/handoff_sdc_broken
tile=tests/cases/handoff_conv_tile.routed.sdc
top=tests/cases/handoff_conv_top.routed.sdc
passed=0
failed=0

rm -rf "$folder"
mkdir -p "$folder"

# Arguments: name, level, mode constraints, routed SDC
check() {
    tclsh scripts/handoff_sdc.tcl "$2" "$3" "$4" > "$folder/$1.log" 2>&1
}

expect_pass() {
    if check "$@" && grep -q "^HANDOFF SDC PASS $2: " "$folder/$1.log"; then
        echo "PASS  $1: $(grep "^HANDOFF SDC PASS" "$folder/$1.log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $1: the good input did not pass (see $folder/$1.log)"
        failed=$((failed + 1))
    fi
}

# Arguments: name, level, mode constraints, routed SDC, message
expect_failure() {
    local message=$5
    if check "$1" "$2" "$3" "$4"; then
        echo "FAIL  $1: the check passed"
        failed=$((failed + 1))
    elif grep -qF -- "$message" "$folder/$1.log"; then
        echo "PASS  $1: failed with '$message'"
        passed=$((passed + 1))
    else
        echo "FAIL  $1: failed, but without '$message' (see $folder/$1.log)"
        failed=$((failed + 1))
    fi
}

# Arguments: copy, source, awk program that must change exactly one line
edit() {
    awk "$3"' END { exit changed != 1 }' "$2" > "$folder/$1" \
        || { echo "FAIL  $1: the edit did not change exactly one line of $2"; failed=$((failed + 1)); }
}

# ============================================================================
# Good inputs
# ============================================================================

expect_pass tile conv_tile constraints/conv_tile.func.sdc "$tile"
expect_pass top conv_top constraints/conv_top.func.sdc "$top"

# ============================================================================
# Tile
# ============================================================================

edit none.sdc "$tile" '/^set_case_analysis / { changed++; next } { print }'
expect_failure none conv_tile constraints/conv_tile.func.sdc "$folder/none.sdc" \
    "HANDOFF SDC FAIL conv_tile: $folder/none.sdc holds no case analysis, constraints/conv_tile.func.sdc holds 1"

edit value.sdc "$tile" '/^set_case_analysis 0 \[get_ports \{scan_en\}\]$/ { sub(/ 0 /, " 1 "); changed++ } { print }'
expect_failure value conv_tile constraints/conv_tile.func.sdc "$folder/value.sdc" \
    "HANDOFF SDC FAIL conv_tile: $folder/value.sdc holds port scan_en at 1"

edit extra.sdc "$tile" '{ print } /^set_case_analysis / { print "set_case_analysis 0 [get_ports {ctl_first}]"; changed++ }'
expect_failure extra conv_tile constraints/conv_tile.func.sdc "$folder/extra.sdc" \
    "which constraints/conv_tile.func.sdc leaves free"

edit cut.sdc "$tile" '/^set_case_analysis / { sub(/\]$/, ""); changed++ } { print }'
expect_failure cut conv_tile constraints/conv_tile.func.sdc "$folder/cut.sdc" \
    "command without its end: 'set_case_analysis 0 [get_ports {scan_en}'"

edit pattern.sdc "$tile" '/^set_case_analysis / { sub(/scan_en/, "scan_*"); changed++ } { print }'
expect_failure pattern conv_tile constraints/conv_tile.func.sdc "$folder/pattern.sdc" \
    "cannot resolve the port pattern scan_* without the design"

# Mode constraints that hold no case analysis leave nothing to compare
edit mode.sdc constraints/conv_tile.func.sdc '/^set_case_analysis / { changed++; next } { print }'
expect_failure mode conv_tile "$folder/mode.sdc" "$folder/none.sdc" \
    "$folder/mode.sdc holds no case analysis, so there is nothing to compare"

expect_failure level conv_top constraints/conv_top.func.sdc "$tile" \
    "$tile is written for design 'conv_tile', not conv_top"

# ============================================================================
# Top
# ============================================================================

# The top's routed SDC as the flow wrote it while scan_en was free: test_mode
# is still held, scan_en is not
edit missing.sdc "$top" '/^set_case_analysis 0 \[get_ports \{scan_en\}\]$/ { changed++; next } { print }'
expect_failure missing conv_top constraints/conv_top.func.sdc "$folder/missing.sdc" \
    "HANDOFF SDC FAIL conv_top: $folder/missing.sdc misses port scan_en at 0"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 10 ]
