#!/bin/bash
# ----------------------------------------------------------------------------
# handoff.sh  Collect the hand-off views of both levels
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/handoff.sh [FOLDER], from the project root, after
# 'make final views LEVEL=conv_tile' and 'make final LEVEL=conv_top'.
# Each level gets its routed database (ODB and DEF), GDS, netlist, SPEF at
# three corners and SDC; the tile also its LEF abstract and Liberty models. MANIFEST lists each
# file with its MD5 sum and the build file it was copied from.

folder=${1:-build/handoff}

fail() {
    echo "HANDOFF ERROR $*"
    exit 1
}

# Corner names of the Liberty models and of the extraction
corners="slow:slow typ:typical fast:fast"

rm -rf "$folder"
mkdir -p "$folder"
manifest=$folder/MANIFEST
printf '# Hand-off views of conv_tile and conv_top, written by scripts/handoff.sh\n' > "$manifest"
printf '# %s\n' "$(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')" >> "$manifest"

take() {
    local source=$1 target=$2
    [ -s "$source" ] || fail "missing $source"
    mkdir -p "$(dirname "$folder/$target")"
    cp "$source" "$folder/$target"
    printf '%s  %-28s %s\n' "$(md5sum < "$source" | cut -d' ' -f1)" "$target" "$source" >> "$manifest"
}

for level in conv_tile conv_top; do
    build=build/$level
    take "$build/6_final.odb" "$level/$level.odb"
    take "$build/6_final.def" "$level/$level.def"
    take "$build/6_final.gds" "$level/$level.gds"
    take "$build/6_final.v"   "$level/$level.v"
    for pair in $corners; do
        take "$build/6_final.${pair#*:}.spef" "$level/${level}_${pair%%:*}.spef"
    done
    # The mode constraints as written, and the functional mode's as the
    # router wrote them out after routing, resolved and with propagated clocks
    for mode in func shift; do
        take "constraints/$level.$mode.sdc" "$level/$level.$mode.sdc"
    done
    take "$build/6_final.sdc" "$level/$level.routed.sdc"
done

# The tile's abstract and timing models, one corner a session
take build/conv_tile/views/conv_tile.lef "conv_tile/conv_tile.lef"
for pair in $corners; do
    take "build/conv_tile/views/conv_tile_${pair%%:*}.lib" "conv_tile/conv_tile_${pair%%:*}.lib"
done

# The top's netlist instantiates the tile, and its GDS holds the tile's cell
grep -q "^ *conv_tile " "$folder/conv_top/conv_top.v" || fail "the top netlist has no conv_tile instance"
grep -qa "conv_tile" "$folder/conv_top/conv_top.gds" || fail "the top GDS has no conv_tile cell"

echo "HANDOFF $(($(wc -l < "$manifest") - 2)) files in $folder"
