#!/bin/bash
# ----------------------------------------------------------------------------
# flow_cases.sh  Flow checks seen failing on bad inputs
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

# Each case runs the tile's flow up to one stage in a build folder of its
# own, with one bad input, and must fail with the check's own message.
passed=0
failed=0

expect_failure() {
    local name=$1 target=$2 message=$3
    shift 3
    local build=build/flow_cases/$name
    rm -rf "$build"
    if make --no-print-directory "$target" LEVEL=conv_tile BUILD="$build" "$@" > "$build.log" 2>&1; then
        echo "FAIL  $name: the flow passed"
        failed=$((failed + 1))
    elif grep -q -- "$message" "$build.log" "$build"/logs/*.log 2>/dev/null; then
        echo "PASS  $name: stopped with '$message'"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: stopped, but without '$message' (see $build.log)"
        failed=$((failed + 1))
    fi
}

mkdir -p build/flow_cases

# Synthesis keeps the good constraints, so that the layout's check is seen.
good=FLOW_SYNTH_SDC=constraints/conv_tile.func.sdc
expect_failure unconstrained floorplan "constraints leave gaps" \
    FLOW_SDC=tests/cases/flow_unconstrained.sdc $good
expect_failure unmatched floorplan "constraints that match nothing" \
    FLOW_SDC=tests/cases/flow_unmatched.sdc $good
expect_failure illegal_macro floorplan "illegal macros" \
    FLOW_PATCH=tests/cases/flow_illegal_macro.tcl
expect_failure unconnected_supply pdn "supply pins off their nets" \
    FLOW_PATCH_STAGE=3_pdn FLOW_PATCH=tests/cases/flow_unconnected_supply.tcl

# The floorplan check on a placed layout whose first weight pin was moved to
# the north edge
build=build/flow_cases/pin_side
rm -rf "$build"
if make --no-print-directory global LEVEL=conv_tile BUILD="$build" > "$build.log" 2>&1; then
    awk '/^    - w_data\[0\] /{moved=1} moved && /FIXED/{sub(/\( [0-9]+ [0-9]+ \)/, "( 100080 725760 )"); moved=0} {print}' \
        "$build/4_1_global.def" > "$build/moved.def"
    FLOW_PLATFORM=$FLOW_HOME/platforms/ihp-sg13g2 FLOW_EXTRA_LEFS= \
        tclsh scripts/check_floorplan.tcl conv_tile "$build/2_floorplan.def" "$build/moved.def" > "$build/check.log" 2>&1
    if [ $? -ne 0 ] && grep -q "FAIL  pin_sides" "$build/check.log"; then
        echo "PASS  pin_side: the floorplan check found the pin off the east edge"
        passed=$((passed + 1))
    else
        echo "FAIL  pin_side: the floorplan check missed the moved pin (see $build/check.log)"
        failed=$((failed + 1))
    fi
else
    echo "FAIL  pin_side: the flow did not reach global placement (see $build.log)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
