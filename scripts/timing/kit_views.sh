#!/bin/bash
# ----------------------------------------------------------------------------
# kit_views.sh  Flat timing on the platform's and kit's cell views
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/timing/kit_views.sh TOP_NETLIST TILE_NETLIST [FOLDER]
# from the project root, with the environment of scripts/timing/flat_timing.sh.
# KIT_CELL_LIBS may name another folder of the kit's standard-cell Liberty.

fail() {
    echo "KIT ERROR $*"
    exit 1
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 TOP_NETLIST TILE_NETLIST [FOLDER]"
    exit 2
fi
top_netlist=$1
tile_netlist=$2
folder=${3:-build/kit_views}
sessions="slow:func slow:shift fast:func fast:shift"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$top_netlist" "$tile_netlist" scripts/timing/flat_timing.sh scripts/timing/kit_views.py; do
    [ -f "$file" ] || fail "missing $file"
done

# ============================================================================
# Cell views
# ============================================================================

declare -A cell_libs=(
    [platform]=$FLOW_HOME/platforms/ihp-sg13g2/lib
    [kit]=${KIT_CELL_LIBS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib}
)
for view in platform kit; do
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
        lib=${cell_libs[$view]}/sg13g2_stdcell_$corner.lib
        [ -f "$lib" ] || fail "missing $lib"
    done
done

rm -rf "$folder"
mkdir -p "$folder"

# ============================================================================
# Sessions
# ============================================================================

# One corner and mode a call, so that only one timer runs at a time. A
# session with negative slack ends in FLAT FAIL, which the probe reports
# rather than stops on. Any other failure stops it.
for view in platform kit; do
    for session in $sessions; do
        run=$folder/$view/${session/:/_}
        log=$run.log
        echo "$view views: ${session%%:*} corner, ${session#*:} mode"
        mkdir -p "$run"
        status=0
        FLAT_SESSIONS=$session FLAT_CELL_LIBS=${cell_libs[$view]} \
            scripts/timing/flat_timing.sh "$top_netlist" "$tile_netlist" "$run" > "$log" 2>&1 || status=$?
        if [ $status -ne 0 ]; then
            if [ $status -eq 1 ] && [ "$(tail -n 1 "$run/summary.txt" 2>/dev/null)" = "FLAT FAIL" ] \
                    && ! grep -q "FLAT ERROR" "$log"; then
                echo "$view views: negative slack at $session"
            else
                tail -n 20 "$log"
                fail "flat timing failed on the $view views at $session, see $log"
            fi
        fi
    done
done

# ============================================================================
# Comparison
# ============================================================================

python3 scripts/timing/kit_views.py "$folder" --sessions "$sessions" \
    --platform "${cell_libs[platform]}" --kit "${cell_libs[kit]}"
