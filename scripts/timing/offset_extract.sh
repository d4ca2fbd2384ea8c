#!/bin/bash
# ----------------------------------------------------------------------------
# offset_extract.sh  Corner parasitics of a routed top for its offsets
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/timing/offset_extract.sh matched|router LAYOUT NETLIST
# FOLDER from the project root. The matched extraction is OpenROAD's of the
# DEF in a process of its own, as sign-off extracts, and the router's is
# that of the database that the layout stages write their SPEF from. Both
# scale the typical extraction in capacitance for each corner, as sign-off
# does. FOLDER gets 6_final.v and its slow and fast SPEF beside it, the
# layout clock_offset.sh reads. Set in the environment: OFFSET_LEFS (the
# technology, cell, SRAM and tile abstracts, for the matched extraction),
# OFFSET_RULES (the extraction rules), OFFSET_ROUTER (the router's command,
# for the router's extraction) and THREADS (2).

fail() {
    echo "OFFSET ERROR $*"
    exit 1
}

[ $# -eq 4 ] || { echo "usage: $0 matched|router LAYOUT NETLIST FOLDER"; exit 2; }
mode=$1
layout=$2
netlist=$3
folder=$4
threads=${THREADS:-2}

for file in "$layout" "$netlist" "${OFFSET_RULES:-}"; do
    [ -f "$file" ] || fail "missing ${file:-OFFSET_RULES}"
done
rm -rf "$folder"
mkdir -p "$folder"
ln -s "$(realpath "$netlist")" "$folder/6_final.v"
typical=$folder/6_final.typical.spef

# ============================================================================
# Extraction
# ============================================================================

case $mode in
    matched)
        [[ $layout == *.def ]] || fail "the matched extraction reads a DEF, not $layout"
        [ -n "${OFFSET_LEFS:-}" ] || fail "OFFSET_LEFS is not set"
        for lef in $OFFSET_LEFS; do
            [ -f "$lef" ] || fail "missing $lef"
        done
        command -v openroad > /dev/null || fail "openroad is not installed"
        EXTRACT_LEFS=$OFFSET_LEFS EXTRACT_DEF=$layout EXTRACT_RULES=$OFFSET_RULES EXTRACT_SPEF=$typical \
            openroad -no_init -no_splash -exit -threads "$threads" scripts/power/extract.tcl \
            > "$folder/extract.log" 2>&1 || fail "the extraction of $layout failed, see $folder/extract.log"
        ;;
    router)
        [[ $layout == *.odb ]] || fail "the router's extraction reads a database, not $layout"
        [ -n "${OFFSET_ROUTER:-}" ] || fail "OFFSET_ROUTER is not set"
        EXTRACT_DATABASE=$layout EXTRACT_RULES=$OFFSET_RULES EXTRACT_SPEF=$typical \
            $OFFSET_ROUTER scripts/timing/router_extract.tcl \
            > "$folder/extract.log" 2>&1 || fail "the extraction of $layout failed, see $folder/extract.log"
        ;;
    *)
        fail "unknown extraction $mode"
        ;;
esac
[ -s "$typical" ] || fail "the extraction of $layout wrote no SPEF"
grep -qx '\*C_UNIT 1 PF' "$typical" || fail "$typical has no capacitance unit of 1 PF to scale"

# ============================================================================
# Corners
# ============================================================================

for corner in slow:1.12 fast:0.88; do
    sed "s/^\*C_UNIT 1 PF$/*C_UNIT ${corner#*:} PF/" "$typical" > "$folder/6_final.${corner%%:*}.spef"
done
echo "offset extraction: $mode extraction of $layout in $folder, $(grep -c '^\*D_NET' "$typical") nets"
