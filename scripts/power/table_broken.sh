#!/bin/bash
# ----------------------------------------------------------------------------
# table_broken.sh  Power table on damaged reports and netlists
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/power/table_broken.sh POWER_FOLDER TOP_NETLIST TILE_NETLIST
# from the project root, after run_power.sh has filled POWER_FOLDER. Each
# case damages one input in a copy and must end in its own POWER ERROR.

if [ $# -ne 3 ]; then
    echo "usage: $0 POWER_FOLDER TOP_NETLIST TILE_NETLIST"
    exit 2
fi
source_folder=$1
top_netlist=$2
tile_netlist=$3
folder=$source_folder/broken
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for file in "$top_netlist" "$tile_netlist"; do
    [ -f "$file" ] || { echo "POWER ERROR missing $file"; exit 1; }
done
for name in full partial idle; do
    for kind in power.rpt window saif; do
        [ -f "$source_folder/$name.$kind" ] || { echo "POWER ERROR missing $source_folder/$name.$kind"; exit 1; }
    done
done

libraries=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for memory in $(grep -o "^ *RM_IHPSG13_[A-Za-z0-9_]*" "$top_netlist" | sort -u); do
    libraries="$libraries $kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib"
done
period_ns=$(scripts/timing/period.sh clk_period) || { echo "POWER ERROR no clk period"; exit 1; }

# A fresh copy of the inputs, linked where a case leaves them alone
prepare() {
    rm -rf "$folder"
    mkdir -p "$folder"
    for name in full partial idle; do
        for kind in power.rpt window saif; do
            ln -s "$(realpath "$source_folder/$name.$kind")" "$folder/$name.$kind"
        done
    done
    cp "$top_netlist" "$folder/top.v"
    cp "$tile_netlist" "$folder/tile.v"
}

# Rewrites one report of the copy with a sed script
damage() {
    local name=$1 script=$2
    sed "$script" "$source_folder/$name.power.rpt" > "$folder/$name.power.new"
    rm "$folder/$name.power.rpt"
    mv "$folder/$name.power.new" "$folder/$name.power.rpt"
}

failed=0
expect() {
    local label=$1 message=$2 output status=0
    output=$(python3 scripts/power/power_table.py "$folder" --period-ns "$period_ns" \
        --netlists "$folder/top.v $folder/tile.v" --libraries "$libraries" 2>&1) || status=$?
    if [ "$status" -eq 1 ] && grep -q "^POWER ERROR .*$message" <<< "$output"; then
        echo "broken: $label failed, as it must: $(grep -m 1 '^POWER ERROR' <<< "$output")"
    else
        echo "broken: $label did not fail on '$message' (exit $status): $(tail -n 1 <<< "$output")"
        failed=$((failed + 1))
    fi
}

# ============================================================================
# Cases
# ============================================================================

prepare
damage full '/^== classes$/d'
expect "missing section" "no 'classes' section"

prepare
damage partial '/^== instances/a\
 unreadable power row'
expect "unparsed line" "cannot read ' unreadable power row' in the instances section"

prepare
damage idle 's/^\(Clock *\S* \S* \S*\) \S*/\1 1.000000e-03/'
expect "clock branches against the clock group" "the clock branches add up to .*, the clock group to 1.000 mW"

# A register renamed out of every unit, in the netlist and all three reports
prepare
register=$(sed -n 's/^\(u_sequencer\.[^ []*\) register$/\1/p' "$source_folder/full.power.rpt" | head -n 1)
[ -n "$register" ] || { echo "POWER ERROR no u_sequencer register in $source_folder/full.power.rpt"; exit 1; }
pattern=$(sed 's/[.$]/\\&/g' <<< "$register")
for name in full partial idle; do
    damage "$name" "s/$pattern/u_stray.register/g"
done
sed -i "s/$pattern/u_stray.register/" "$folder/top.v"
expect "register of no unit" "register u_stray.register belongs to no unit by its name"

# A leaf buffer of the tile's tree cut off from the clock, in the netlist only
prepare
buffer=$(sed -n 's/^ sg13g2_buf_[0-9]* \(clkbuf_leaf_[0-9]*_clk\) (\.A(.*/\1/p' "$folder/tile.v" | head -n 1)
[ -n "$buffer" ] || { echo "POWER ERROR no leaf clock buffer in $tile_netlist"; exit 1; }
sed -i "s/^\( sg13g2_buf_[0-9]* $buffer (\.A(\)[^)]*)/\11'b0)/" "$folder/tile.v"
expect "tree buffer off the clock" "tree cells of conv_tile are on no clock branch"

rm -rf "$folder"
if [ "$failed" -gt 0 ]; then
    echo "broken: $failed case(s) were not caught"
    exit 1
fi
echo "broken: all 5 cases failed on their own message"
