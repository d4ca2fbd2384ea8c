#!/bin/bash
# ----------------------------------------------------------------------------
# flat_timing.sh  Flat timing of the top and its tiles
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/timing/flat_timing.sh TOP_NETLIST TILE_NETLIST [FOLDER]
# from the project root. FLAT_LAYOUT must hold the router's command, which
# runs a Tcl script. May be set: FLAT_THREADS (2), FLAT_SESSIONS (all four
# corner:mode pairs), FLAT_PATHS (10), FLAT_SRAMS (the top's five macros),
# FLAT_CELL_LIBS (folder of the standard-cell Liberty, by default the
# flow platform's, which layout and sign-off read), FLAT_EXTRACTOR (OpenROAD),
# FLAT_SDC_FOLDER (constraints, holding LEVEL.MODE.sdc of both levels),
# FLAT_TOP_SPEF or FLAT_TILE_SPEF to name a SPEF in place of sign-off's, with
# CORNER for the corner's name, and FLAT_TOP_SIGNOFF or FLAT_TILE_SIGNOFF to
# name the sign-off run of a level (build/signoff/LEVEL.full). The top's
# extraction reads the tile's abstract from views beside the tile netlist.

fail() {
    echo "FLAT ERROR $*"
    exit 1
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 TOP_NETLIST TILE_NETLIST [FOLDER]"
    exit 2
fi
top_netlist=$1
tile_netlist=$2
folder=${3:-build/flat}
threads=${FLAT_THREADS:-2}
sessions=${FLAT_SESSIONS:-slow:func slow:shift fast:func fast:shift}
paths=${FLAT_PATHS:-10}
constraints=${FLAT_SDC_FOLDER:-constraints}
declare -A signoff_runs=(
    [conv_top]=${FLAT_TOP_SIGNOFF:-build/signoff/conv_top_125_kit.full}
    [conv_tile]=${FLAT_TILE_SIGNOFF:-build/signoff/conv_tile_125.full}
)
tiles="u_tile0 u_tile1 u_tile2 u_tile3"

# ============================================================================
# Tools and inputs
# ============================================================================

[ -n "${FLAT_LAYOUT:-}" ] || fail "FLAT_LAYOUT is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
read -r -a layout <<< "$FLAT_LAYOUT"
read -r -a extractor <<< "${FLAT_EXTRACTOR:-openroad -no_init -no_splash -exit -threads $threads}"
for tool in "${layout[0]}" "${extractor[0]}" python3 sha256sum; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
cell_libs=${FLAT_CELL_LIBS:-$platform/lib}
srams=${FLAT_SRAMS:-RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
tile_lef=$(dirname "$tile_netlist")/views/conv_tile.lef

for file in "$top_netlist" "$tile_netlist" "${top_netlist%.v}.def" "${tile_netlist%.v}.def" \
        scripts/timing/flat_timing.tcl scripts/timing/port_clocks.tcl scripts/timing/flat_summary.py scripts/power/extract.tcl \
        "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "$platform/IHP_rcx_patterns.rules"; do
    [ -f "$file" ] || fail "missing $file"
done

grep -q "^module conv_top\b" "$top_netlist" || fail "$top_netlist has no module conv_top"
grep -q "^module conv_tile\b" "$tile_netlist" || fail "$tile_netlist has no module conv_tile"
if grep -q "^module conv_tile\b" "$top_netlist"; then
    fail "$top_netlist defines conv_tile itself"
fi

# Every macro of the top must be one of the listed SRAMs
for memory in $(grep -o "^ *RM_IHPSG13_[A-Za-z0-9_]*" "$top_netlist" | sort -u); do
    [[ " $srams " == *" $memory "* ]] || fail "$top_netlist holds $memory, which is not among the SRAMs $srams"
done

# Only this run's own files are cleared, so that other runs may keep
# their folders inside this one
mkdir -p "$folder"
rm -f "$folder"/*.rpt "$folder"/*.log "$folder"/*.sdc "$folder"/*.spef "$folder"/inputs.txt "$folder"/summary.txt
inputs=$folder/inputs.txt
: > "$inputs"

# ============================================================================
# Corners
# ============================================================================

# Cells and SRAMs name their fast corners differently. Sign-off's corner
# SPEFs differ from its typical one only in the capacitance unit, so a SPEF
# extracted here is scaled the same way.
cells_of()   { case $1 in slow) echo slow_1p08V_125C ;; fast) echo fast_1p32V_m40C ;; esac; }
sram_of()    { case $1 in slow) echo slow_1p08V_125C ;; fast) echo fast_1p32V_m55C ;; esac; }
capacity_of() { case $1 in slow) echo 1.12 ;; fast) echo 0.88 ;; esac; }

libraries_of() {
    local corner=$1 memory list
    list=$cell_libs/sg13g2_stdcell_$(cells_of "$corner").lib
    for memory in $srams; do
        list="$list $kit/sg13g2_sram/lib/${memory}_$(sram_of "$corner").lib"
    done
    echo "$list"
}

for session in $sessions; do
    corner=${session%%:*}
    mode=${session#*:}
    [ -n "$(cells_of "$corner")" ] || fail "unknown corner $corner"
    [ -f "$constraints/conv_top.$mode.sdc" ] || fail "missing $constraints/conv_top.$mode.sdc"
    [ -f "$constraints/conv_tile.$mode.sdc" ] || fail "missing $constraints/conv_tile.$mode.sdc"
    for lib in $(libraries_of "$corner"); do
        [ -f "$lib" ] || fail "missing $lib"
    done
done

lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
for memory in $srams; do
    [ -f "$kit/sg13g2_sram/lef/$memory.lef" ] || fail "missing $kit/sg13g2_sram/lef/$memory.lef"
    lefs="$lefs $kit/sg13g2_sram/lef/$memory.lef"
done

# ============================================================================
# Parasitics
# ============================================================================

# A level takes sign-off's SPEF of the corner when sign-off read the same
# DEF as the netlist's, else one extracted here from that DEF.
design_of() {
    sed -n 's/^\*DESIGN "\(.*\)"$/\1/p; /^\*DESIGN /q' "$1"
}

extracted_of() {
    local level=$1 def=$2 lefs_here=$lefs
    local typical=$folder/$level.typical.spef
    [ -f "$typical" ] && return 0
    if [ "$level" = conv_top ]; then
        [ -f "$tile_lef" ] || fail "missing $tile_lef"
        lefs_here="$lefs $tile_lef"
    fi
    echo "$level: extraction of $def"
    EXTRACT_LEFS=$lefs_here EXTRACT_DEF=$def EXTRACT_RULES=$platform/IHP_rcx_patterns.rules EXTRACT_SPEF=$typical \
        "${extractor[@]}" scripts/power/extract.tcl > "$folder/$level.extract.log" 2>&1 \
        || fail "$level: extraction failed, see $folder/$level.extract.log"
    [ -s "$typical" ] || fail "$level: extraction wrote no SPEF"
    grep -q '^\*C_UNIT 1 PF$' "$typical" || fail "$level: $typical does not give capacitance in PF"
}

spef=""
parasitics_of() {
    local level=$1 netlist=$2 corner=$3 given=$4
    local def=${netlist%.v}.def
    local name=$(cells_of "$corner")
    local signoff=${signoff_runs[$level]}
    local source

    if [ -n "$given" ]; then
        spef=${given//CORNER/$name}
        source="given"
    else
        spef=""
        source=""
        if [ -f "$signoff/report.json" ] && [ -f "$signoff/parasitics/$name.spef" ]; then
            local read_sum
            read_sum=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
                "$signoff/report.json" "$def") || fail "cannot read $signoff/report.json"
            if [ "$read_sum" = "$(sha256sum "$def" | cut -d' ' -f1)" ]; then
                spef=$signoff/parasitics/$name.spef
                source="sign-off"
            else
                echo "$level: sign-off read another $def, so its parasitics are extracted here"
            fi
        else
            echo "$level: no finished sign-off run in $signoff, so its parasitics are extracted here"
        fi
        if [ -z "$spef" ]; then
            extracted_of "$level" "$def"
            spef=$folder/$level.$name.spef
            [ -f "$spef" ] || sed "s/^\*C_UNIT 1 PF$/*C_UNIT $(capacity_of "$corner") PF/" \
                "$folder/$level.typical.spef" > "$spef"
            source="extracted, capacitance x $(capacity_of "$corner")"
        fi
    fi

    [ -f "$spef" ] || fail "missing $spef"
    local design
    design=$(design_of "$spef")
    [ "$design" = "$level" ] || fail "$spef is the SPEF of ${design:-no design}, not of $level"
    printf '%s\t%s\t%s\t%s\t%s\n' spef "$level" "$corner" "$spef" "$source" >> "$inputs"
}

for file in "$top_netlist" "$tile_netlist"; do
    printf '%s\t%s\t%s\n' netlist "$file" "$(sha256sum "$file" | cut -d' ' -f1)" >> "$inputs"
    printf '%s\t%s\t%s\n' def "${file%.v}.def" "$(sha256sum "${file%.v}.def" | cut -d' ' -f1)" >> "$inputs"
done

corners=$(for session in $sessions; do echo "${session%%:*}"; done | sort -u)
declare -A top_spef tile_spef
for corner in $corners; do
    parasitics_of conv_top "$top_netlist" "$corner" "${FLAT_TOP_SPEF:-}"
    top_spef[$corner]=$spef
    parasitics_of conv_tile "$tile_netlist" "$corner" "${FLAT_TILE_SPEF:-}"
    tile_spef[$corner]=$spef
done

# ============================================================================
# Sessions
# ============================================================================

# One corner a session, because with several loaded the clock latencies mix.
# The flat sessions run side by side, then the tile alone at each.
run_session() {
    local kind=$1 corner=$2 mode=$3
    local base=$folder/${corner}_$mode top="" sdc=$constraints/conv_top.$mode.sdc
    if [ "$kind" = alone ]; then
        base=$folder/tile_${corner}_$mode
        sdc=$constraints/conv_tile.$mode.sdc
    else
        top=$top_netlist
    fi
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SDC=$sdc \
    FLAT_TOP_NETLIST=$top FLAT_TILE_NETLIST=$tile_netlist \
    FLAT_TOP_SPEF=${top_spef[$corner]} FLAT_TILE_SPEF=${tile_spef[$corner]} FLAT_TILES=$tiles \
    FLAT_LEFS=$lefs FLAT_LIBS=$(libraries_of "$corner") FLAT_PATHS=$paths \
    FLAT_REPORT=$base.rpt FLAT_CONSTRAINTS=$base.sdc \
        "${layout[@]}" scripts/timing/flat_timing.tcl > "$base.log" 2>&1
}

for kind in flat alone; do
    pids=()
    names=()
    for session in $sessions; do
        corner=${session%%:*}
        mode=${session#*:}
        echo "$kind: $corner corner, $mode mode"
        run_session "$kind" "$corner" "$mode" &
        pids+=($!)
        names+=("$kind $corner $mode")
    done
    failed=0
    for index in "${!pids[@]}"; do
        if ! wait "${pids[$index]}"; then
            echo "${names[$index]}: the session failed"
            failed=1
        fi
    done
    if [ $failed -ne 0 ]; then
        for log in "$folder"/*.log; do
            grep -h "FLAT ERROR\|^Error\|\[ERROR" "$log" | sed "s|^|$(basename "$log"): |" || true
        done
        fail "a timing session failed, see the logs in $folder"
    fi
done

# ============================================================================
# Summary
# ============================================================================

python3 scripts/timing/flat_summary.py "$folder" --sessions "$sessions" --paths "$paths" \
    --top-signoff "${signoff_runs[conv_top]}" --tile-signoff "${signoff_runs[conv_tile]}"
