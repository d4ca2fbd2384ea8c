#!/bin/bash
# ----------------------------------------------------------------------------
# clock_offset.sh  Clock offset table of a routed top
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/timing/clock_offset.sh TOP_NETLIST FOLDER from the project
# root. The top is timed with the SPEF of each corner beside its netlist
# (6_final.slow.spef), the tile's timing models and the SRAMs' views, once
# on each set of standard-cell views. May be set: THREADS (2), OFFSET_SETS
# (platform kit), OFFSET_CORNERS (slow fast), OFFSET_SDC (the functional
# constraints), and the folders of the tile's models made with each set,
# OFFSET_TILE_VIEWS (build/conv_tile_125/views) and OFFSET_KIT_TILE_VIEWS
# (build/conv_tile_125/views_kit). OFFSET_NETS may name nets whose sinks' own
# crossing slacks are printed as well.

fail() {
    echo "OFFSET ERROR $*"
    exit 1
}

[ $# -eq 2 ] || { echo "usage: $0 TOP_NETLIST FOLDER"; exit 2; }
netlist=$1
folder=$2
threads=${THREADS:-2}
sets=${OFFSET_SETS:-platform kit}
corners=${OFFSET_CORNERS:-slow fast}
sdc=${OFFSET_SDC:-constraints/conv_top.func.sdc}
srams="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
       RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v sta > /dev/null || fail "sta is not installed"
for file in "$netlist" "$sdc" scripts/timing/clock_offset.tcl; do
    [ -f "$file" ] || fail "missing $file"
done

declare -A cell_libs=(
    [platform]=$FLOW_HOME/platforms/ihp-sg13g2/lib
    [kit]=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
)
declare -A tile_views=(
    [platform]=${OFFSET_TILE_VIEWS:-build/conv_tile_125/views}
    [kit]=${OFFSET_KIT_TILE_VIEWS:-build/conv_tile_125/views_kit}
)
cells_of() { case $1 in slow) echo slow_1p08V_125C ;; fast) echo fast_1p32V_m40C ;; esac; }
sram_of()  { case $1 in slow) echo slow_1p08V_125C ;; fast) echo fast_1p32V_m55C ;; esac; }

rm -rf "$folder"
mkdir -p "$folder"

# ============================================================================
# Sessions
# ============================================================================

# One set and corner a session
failed=0
for set in $sets; do
    [ -n "${cell_libs[$set]:-}" ] || fail "unknown set of views $set"
    for corner in $corners; do
        [ -n "$(cells_of "$corner")" ] || fail "unknown corner $corner"
        libs="${cell_libs[$set]}/sg13g2_stdcell_$(cells_of "$corner").lib"
        for memory in $srams; do
            libs="$libs $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$(sram_of "$corner").lib"
        done
        libs="$libs ${tile_views[$set]}/conv_tile_$corner.lib"
        log=$folder/${set}_$corner.log
        echo "clock offset: $set views, $corner corner"
        status=0
        OFFSET_CORNER=$corner OFFSET_NETLIST=$netlist OFFSET_SPEF=${netlist%.v}.$corner.spef \
        OFFSET_LIBS=$libs OFFSET_SDC=$sdc \
            sta -no_init -no_splash -threads "$threads" -exit scripts/timing/clock_offset.tcl > "$log" 2>&1 || status=$?
        grep "^OFFSET " "$log" | sed "s/^/$set  /" || true
        if [ $status -ne 0 ]; then
            grep -q "^OFFSET FAIL " "$log" || fail "the $set $corner session stopped, see $log"
            failed=1
        elif ! grep -q "^OFFSET PASS $corner$" "$log"; then
            fail "the $set $corner session ended without a verdict, see $log"
        fi
        grep "^OFFSET $corner " "$log" | sed "s/^/$set /" >> "$folder/offsets.txt"
    done
done

# ============================================================================
# Table
# ============================================================================

# The worst slack of each crossing and check, and the offsets they allow
awk '
    $4 == "clk>axil_clk" && $5 == "max" { forward_setup[$1 " " $3] = $6 }
    $4 == "clk>axil_clk" && $5 == "min" { forward_hold[$1 " " $3] = $6 }
    $4 == "axil_clk>clk" && $5 == "max" { back_setup[$1 " " $3] = $6 }
    $4 == "axil_clk>clk" && $5 == "min" { back_hold[$1 " " $3] = $6; order[++count] = $1 " " $3 }
    END {
        if (count == 0) exit 1
        format = "%-8s  %-6s  %-17s  %-17s  %-8s  %s\n"
        printf format, "Views", "Corner", "clk to axil_clk", "axil_clk to clk", "Later", "Earlier"
        printf format, "", "", "setup, hold (ns)", "setup, hold (ns)", "by (ns)", "by (ns)"
        for (row = 1; row <= count; row++) {
            key = order[row]
            if (!(key in forward_setup) || !(key in forward_hold) || !(key in back_setup)) exit 1
            later = forward_hold[key] < back_setup[key] ? forward_hold[key] : back_setup[key]
            earlier = forward_setup[key] < back_hold[key] ? forward_setup[key] : back_hold[key]
            split(key, part, " ")
            printf format, part[1], part[2], sprintf("%.3f, %.3f", forward_setup[key], forward_hold[key]),
                sprintf("%.3f, %.3f", back_setup[key], back_hold[key]), sprintf("%.3f", later), sprintf("%.3f", earlier)
        }
    }' "$folder/offsets.txt" > "$folder/table.txt" || fail "$folder/offsets.txt lacks a crossing of some session"
cat "$folder/table.txt"

if [ $failed -ne 0 ]; then
    echo "OFFSET FAIL a crossing path misses with aligned clocks"
    exit 1
fi
echo "OFFSET PASS $(grep -cE " (max|min) " "$folder/offsets.txt") crossing slacks, views: $sets"
