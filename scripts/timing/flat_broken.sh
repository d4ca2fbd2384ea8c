#!/bin/bash
# ----------------------------------------------------------------------------
# flat_broken.sh  Flat timing on bad inputs, each of which must fail
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/timing/flat_broken.sh TOP_NETLIST TILE_NETLIST RUN [FOLDER]
# from the project root, with the environment of scripts/timing/flat_timing.sh.
# RUN is the folder of a finished run of that script, whose slow-corner
# SPEFs are taken. Each variant runs the slow corner in functional mode:
#   missing-tile   the top netlist without the instance u_tile3
#   wrong-spef     the top's SPEF given as the tile's
#   partial-spef   the tile's SPEF cut after half of its nets
#   virtual-clock  the constraints with axil_clk defined on no port

fail() {
    echo "flat-broken: ERROR $*"
    exit 1
}

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: $0 TOP_NETLIST TILE_NETLIST RUN [FOLDER]"
    exit 2
fi
top_netlist=$1
tile_netlist=$2
run=$3
folder=${4:-$run/broken}

[ -f "$run/inputs.txt" ] || fail "missing $run/inputs.txt, so flat timing has not run there"
top_spef=$(awk -F'\t' '$1 == "spef" && $2 == "conv_top" && $3 == "slow" { print $4 }' "$run/inputs.txt")
tile_spef=$(awk -F'\t' '$1 == "spef" && $2 == "conv_tile" && $3 == "slow" { print $4 }' "$run/inputs.txt")
for file in "$top_netlist" "${top_netlist%.v}.def" "$tile_netlist" "$top_spef" "$tile_spef"; do
    [ -n "$file" ] && [ -f "$file" ] || fail "missing ${file:-a slow-corner SPEF in $run/inputs.txt}"
done
rm -rf "$folder"
mkdir -p "$folder"

# ============================================================================
# Bad inputs
# ============================================================================

# The DEF stays beside the copy of the netlist, as the driver expects
mkdir -p "$folder/missing-tile"
awk '/^ *conv_tile u_tile3 \(/ { skip = 1 } !skip { print } skip && /\);$/ { skip = 0 }' \
    "$top_netlist" > "$folder/missing-tile/6_final.v"
ln -s "$(realpath "${top_netlist%.v}.def")" "$folder/missing-tile/6_final.def"
if grep -q "^ *conv_tile u_tile3 " "$folder/missing-tile/6_final.v"; then
    fail "u_tile3 is still in the copy of $top_netlist"
fi

# Every net up to the middle one keeps its parasitics
nets=$(grep -c '^\*D_NET' "$tile_spef")
awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count > keep { exit } { print }' \
    "$tile_spef" > "$folder/partial.spef"

# A clock whose create_clock lost its port is virtual, and the timer
# accepts it without a word
mkdir -p "$folder/virtual-clock"
cp constraints/conv_top.*.sdc constraints/conv_tile.*.sdc "$folder/virtual-clock/"
sed -i 's/^\(create_clock -name axil_clk .*\) \[get_ports axil_clk\]$/\1/' "$folder/virtual-clock/conv_top.func.sdc"
if grep -q "^create_clock -name axil_clk .*get_ports" "$folder/virtual-clock/conv_top.func.sdc"; then
    fail "axil_clk still has its port in the copy of constraints/conv_top.func.sdc"
fi

# ============================================================================
# Runs
# ============================================================================

# variant:expected message:top netlist:top SPEF:tile SPEF:constraints
variants=(
    "missing-tile:u_tile3 is not an instance of conv_top:$folder/missing-tile/6_final.v:$top_spef:$tile_spef:constraints"
    "wrong-spef:is the SPEF of conv_top, not of conv_tile:$top_netlist:$top_spef:$top_spef:constraints"
    "partial-spef:unannotated drivers have loads:$top_netlist:$top_spef:$folder/partial.spef:constraints"
    "virtual-clock:axil_clk, which the constraints define, reaches no register:$top_netlist:$top_spef:$tile_spef:$folder/virtual-clock"
)

for entry in "${variants[@]}"; do
    IFS=: read -r variant message netlist top tile constraints <<< "$entry"
    log=$folder/$variant.log
    if FLAT_SESSIONS=slow:func FLAT_TOP_SPEF=$top FLAT_TILE_SPEF=$tile FLAT_SDC_FOLDER=$constraints \
            scripts/timing/flat_timing.sh "$netlist" "$tile_netlist" "$folder/$variant.run" > "$log" 2>&1; then
        fail "$variant passed"
    elif grep -q "FLAT ERROR.*$message" "$log"; then
        echo "flat-broken: $variant failed, as it must: $(grep -m 1 "FLAT ERROR.*$message" "$log")"
    else
        tail -n 20 "$log"
        fail "$variant failed without '$message'"
    fi
done
