#!/bin/bash
# ----------------------------------------------------------------------------
# period.sh  One clock period or budget of the constraints
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/timing/period.sh NAME from the project root, such as
# clk_period or shift_period. Prints the figure of constraints/periods.sdc in
# ns, so that benches and reports run at the period the design is timed at.

fail() {
    echo "PERIOD ERROR $*" >&2
    exit 1
}

[ $# -eq 1 ] || { echo "usage: $0 NAME" >&2; exit 2; }
name=$1
periods=constraints/periods.sdc

[ -f "$periods" ] || fail "missing $periods"
command -v tclsh > /dev/null || fail "tclsh is not installed"
[[ $name =~ ^[a-z_]+$ ]] || fail "'$name' is not a variable name"

value=$(tclsh <(printf 'source %s\nputs [set %s]\n' "$periods" "$name") 2>&1) \
    || fail "$periods gives no $name: ${value%%$'\n'*}"
[[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "$name in $periods is '$value', not a time in ns"
echo "$value"
