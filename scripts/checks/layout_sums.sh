#!/bin/bash
# ----------------------------------------------------------------------------
# layout_sums.sh  Built layouts against a list of MD5 sums
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/checks/layout_sums.sh LIST [ROOT]
# LIST holds lines of "SUM  PATH", with PATH under ROOT (the project root by
# default), and comment lines that start with #. Every file must exist and
# match its sum.

fail() {
    echo "SUMS ERROR $*"
    exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: $0 LIST [ROOT]"; exit 2; }
list=$1
root=${2:-.}
[ -f "$list" ] || fail "missing $list"
[ -d "$root" ] || fail "missing folder $root"
command -v md5sum > /dev/null || fail "md5sum is not installed"

checked=0
failed=0
while IFS= read -r line || [ -n "$line" ]; do
    [[ -z "$line" || "$line" == \#* ]] && continue
    if ! [[ "$line" =~ ^([0-9a-f]{32})\ \ ([^[:space:]]+)$ ]]; then
        fail "$list: unreadable line '$line'"
    fi
    expected=${BASH_REMATCH[1]}
    path=${BASH_REMATCH[2]}
    checked=$((checked + 1))
    if [ ! -f "$root/$path" ]; then
        echo "FAIL  $path  missing"
        failed=$((failed + 1))
        continue
    fi
    found=$(md5sum < "$root/$path" | cut -d' ' -f1)
    if [ "$found" = "$expected" ]; then
        echo "pass  $path  $found"
    else
        echo "FAIL  $path  $found, listed $expected"
        failed=$((failed + 1))
    fi
done < "$list"

[ $checked -gt 0 ] || fail "$list lists no file"
if [ $failed -gt 0 ]; then
    echo "SUMS FAIL $failed of $checked layouts differ from $list"
    exit 1
fi
echo "SUMS PASS $checked layouts match $list"
