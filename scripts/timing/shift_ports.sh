#!/bin/bash
# ----------------------------------------------------------------------------
# shift_ports.sh  Scan port timing of the top at both corners
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/timing/shift_ports.sh FOLDER from the project root, once
# the routed top and the tile's views exist. May be set: THREADS (4),
# SHIFT_CORNERS (slow fast) and SHIFT_SRAMS (the top's five macros).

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

netlist=build/conv_top/6_final.v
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

# One corner a session, because with several loaded the clock latencies mix
for corner in $corners; do
    [ -n "$(cells_of "$corner")" ] || fail "unknown corner $corner"
    libs="$cells/sg13g2_stdcell_$(cells_of "$corner").lib"
    for memory in $srams; do
        libs="$libs $memories/${memory}_$(sram_of "$corner").lib"
    done
    libs="$libs build/conv_tile/views/conv_tile_$corner.lib"
    spef=build/conv_top/6_final.$corner.spef
    for file in $libs "$spef"; do
        [ -f "$file" ] || fail "missing $file"
    done
    grep -q '^\*DESIGN "conv_top"' "$spef" || fail "$spef is not a SPEF of conv_top"

    echo "shift ports: $corner corner"
    SHIFT_CORNER=$corner SHIFT_NETLIST=$netlist SHIFT_SPEF=$spef SHIFT_LIBS=$libs SHIFT_SDC=$sdc \
        SHIFT_PORTS=$ports SHIFT_REPORT=$folder/$corner.txt \
        sta -no_init -no_splash -threads "$threads" -exit scripts/timing/shift_ports.tcl > "$folder/$corner.log" 2>&1 \
        || { grep "SHIFT ERROR\|^Error" "$folder/$corner.log" || tail -n 20 "$folder/$corner.log"; fail "the $corner session failed"; }
    grep -q "^SHIFT $corner: " "$folder/$corner.log" || fail "the $corner session ended early, see $folder/$corner.log"
done

# ============================================================================
# Table
# ============================================================================

reports=$(for corner in $corners; do echo "$folder/$corner.txt"; done)
tclsh scripts/timing/shift_table.tcl "$ports" $reports > "$folder/table.rst"
cat "$folder/table.rst"
