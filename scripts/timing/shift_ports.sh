#!/bin/bash
# ----------------------------------------------------------------------------
# shift_ports.sh  Scan port timing of the top at both corners
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/timing/shift_ports.sh FOLDER from the project root, once
# both levels are routed and the tile's views exist. Writes a report for
# each corner and design and FOLDER/table.rst. May be set: THREADS (4),
# SHIFT_CORNERS (slow fast), SHIFT_SRAMS (the top's five macros),
# SHIFT_TOP_NETLIST (build/conv_top_125/6_final.v, with its SPEF beside it) and
# SHIFT_TILE_NETLIST (build/conv_tile_125/6_final.v, with its SPEF beside it and
# its models in views there).

fail() {
    echo "SHIFT ERROR $*"
    exit 1
}

if [ $# -ne 1 ]; then
    echo "usage: $0 FOLDER"
    exit 2
fi
folder=$1
threads=${THREADS:-4}
corners=${SHIFT_CORNERS:-slow fast}
srams=${SHIFT_SRAMS:-RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# ============================================================================
# Inputs
# ============================================================================

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in sta tclsh; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

netlist=${SHIFT_TOP_NETLIST:-build/conv_top_125/6_final.v}
sdc=constraints/conv_top.shift.sdc
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
for file in "$netlist" "$sdc" scripts/timing/shift_ports.tcl scripts/timing/shift_table.tcl; do
    [ -f "$file" ] || fail "missing $file"
done

ports="scan_en test_mode"
for bit in 0 1 2 3 4 5 6 7; do
    ports="$ports scan_in[$bit]"
done
for bit in 0 1 2 3 4 5 6 7; do
    ports="$ports scan_out[$bit]"
done

cells_of() { case $1 in slow) echo slow_1p08V_125C ;; fast) echo fast_1p32V_m40C ;; esac; }
sram_of()  { case $1 in slow) echo slow_1p08V_125C ;; fast) echo fast_1p32V_m55C ;; esac; }

mkdir -p "$folder"
rm -f "$folder"/*.txt "$folder"/*.log "$folder"/table.rst

# ============================================================================
# Corners
# ============================================================================

# One corner a session, because with several loaded the clock latencies
# mix. Each corner is timed on the tile's models, then flat with the tile's
# netlist and SPEF in the four instances.
tile_netlist=${SHIFT_TILE_NETLIST:-build/conv_tile_125/6_final.v}
[ -f "$tile_netlist" ] || fail "missing $tile_netlist"

reports=""
for corner in $corners; do
    [ -n "$(cells_of "$corner")" ] || fail "unknown corner $corner"
    libs="$cells/sg13g2_stdcell_$(cells_of "$corner").lib"
    for memory in $srams; do
        libs="$libs $memories/${memory}_$(sram_of "$corner").lib"
    done
    spef=${netlist%.v}.$corner.spef
    tile_spef=${tile_netlist%.v}.$corner.spef
    model=$(dirname "$tile_netlist")/views/conv_tile_$corner.lib
    for file in $libs "$model" "$spef" "$tile_spef"; do
        [ -f "$file" ] || fail "missing $file"
    done
    grep -q '^\*DESIGN "conv_top"' "$spef" || fail "$spef is not a SPEF of conv_top"
    grep -q '^\*DESIGN "conv_tile"' "$tile_spef" || fail "$tile_spef is not a SPEF of conv_tile"

    for design in views flat; do
        name=$corner
        session_libs="$libs $model"
        given_netlist=""
        if [ $design = flat ]; then
            name=flat_$corner
            session_libs=$libs
            given_netlist=$tile_netlist
        fi
        echo "shift ports: $corner corner, $design"
        SHIFT_CORNER=$corner SHIFT_NETLIST=$netlist SHIFT_SPEF=$spef SHIFT_LIBS=$session_libs SHIFT_SDC=$sdc \
            SHIFT_TILE_NETLIST=$given_netlist SHIFT_TILE_SPEF=$tile_spef \
            SHIFT_PORTS=$ports SHIFT_REPORT=$folder/$name.txt \
            sta -no_init -no_splash -threads "$threads" -exit scripts/timing/shift_ports.tcl > "$folder/$name.log" 2>&1 \
            || { grep "SHIFT ERROR\|^Error" "$folder/$name.log" || tail -n 20 "$folder/$name.log"; fail "the $corner $design session failed"; }
        grep -q "^SHIFT $corner: " "$folder/$name.log" || fail "the $corner $design session ended early, see $folder/$name.log"
        reports="$reports $folder/$name.txt"
    done
done

# ============================================================================
# Table
# ============================================================================

tclsh scripts/timing/shift_table.tcl "$ports" $reports > "$folder/table.rst"
cat "$folder/table.rst"
