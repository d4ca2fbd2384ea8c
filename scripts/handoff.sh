#!/bin/bash
# ----------------------------------------------------------------------------
# handoff.sh  Collect the hand-off views of both levels
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/handoff.sh [FOLDER [RUN]] from the project root, after
# 'make final views' of both levels, the tile's kit-view models and 'make
# model-check'. Each level gets its routed database (ODB and DEF), GDS,
# netlist, SPEF at three corners, SDC, abstract with antenna areas, timing
# models at three corners and the model check's figures. The tile's models
# on the kit's standard-cell views go to conv_tile_kit with their figures.
# MANIFEST gives each file's MD5 sum, the run and commit it came from, the
# standard-cell views that a model was made with, and the build file it was
# copied from. RUN defaults to the commit. HANDOFF_TOP_BUILD names the
# build folder of the top's layout and views (build/conv_top_125, or an
# earlier top's), HANDOFF_TILE_BUILD that of the tile (build/conv_tile_125),
# HANDOFF_KIT_VIEWS the folder of the tile's kit-view models (views_kit in
# the tile's folder), and HANDOFF_CHECKS that of the model check
# (build/model_check). With HANDOFF_SPARES=yes (the default) each level's
# list of spare cells (spares.txt in its folder, or HANDOFF_TILE_SPARES for
# the tile's) goes with it. With HANDOFF_CHANGES=yes the top's change list
# of a metal-only ECO (1_plan.txt in its folder) goes with the top.
# HANDOFF_TILE_SDC names the tile's routed SDC in place of 6_final.sdc in
# its folder.

fail() {
    echo "HANDOFF ERROR $*"
    exit 1
}

folder=${1:-build/handoff}
top_build=${HANDOFF_TOP_BUILD:-build/conv_top_125}
tile_build=${HANDOFF_TILE_BUILD:-build/conv_tile_125}
kit_views=${HANDOFF_KIT_VIEWS:-$tile_build/views_kit}
checks=${HANDOFF_CHECKS:-build/model_check}
spares=${HANDOFF_SPARES:-yes}
[[ $spares == yes || $spares == no ]] || fail "HANDOFF_SPARES is '$spares', not yes or no"
changes=${HANDOFF_CHANGES:-no}
[[ $changes == yes || $changes == no ]] || fail "HANDOFF_CHANGES is '$changes', not yes or no"
build_of() { if [ "$1" = conv_top ]; then echo "$top_build"; else echo "$tile_build"; fi; }
spares_of() { if [ "$1" = conv_top ]; then echo "$top_build/spares.txt"; else echo "${HANDOFF_TILE_SPARES:-$tile_build/spares.txt}"; fi; }
routed_sdc_of() { if [ "$1" = conv_top ]; then echo "$top_build/6_final.sdc"; else echo "${HANDOFF_TILE_SDC:-$tile_build/6_final.sdc}"; fi; }

# ============================================================================
# Run and commit
# ============================================================================

commit=$(git rev-parse --short HEAD 2>/dev/null) || fail "not in a git checkout"
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    commit=$commit-modified
    echo "handoff: the checkout has uncommitted changes, so the commit is given as $commit"
fi
run=${2:-$commit}
[[ $run =~ ^[A-Za-z0-9._-]+$ ]] || fail "run name '$run' has characters other than letters, digits, '.', '_' and '-'"

# Every stage and view stamp must still match the checkout, so that each
# file comes from this commit. A stamp lists the sums of its inputs.
for stamp in "$tile_build"/*.md5 "$top_build"/*.md5 "$tile_build"/views/views.md5 "$top_build"/views/views.md5 \
        "$kit_views/views.md5"; do
    [ -f "$stamp" ] || fail "missing $stamp"
    if ! grep -E '^[0-9a-f]{32}  ' "$stamp" | md5sum --quiet -c - > /dev/null 2>&1; then
        changed=$(grep -E '^[0-9a-f]{32}  ' "$stamp" | md5sum --quiet -c - 2>/dev/null | cut -d: -f1 | head -n 3 | tr '\n' ' ' | sed 's/ $//' || true)
        fail "$stamp no longer matches ${changed:-its inputs}: run 'make handoff' first"
    fi
done

# The views must be those of the routed databases
for level in conv_tile conv_top; do
    build=$(build_of $level)
    read -r sum source < "$build/views/views.md5"
    [ "$source" = "$build/6_final.odb" ] || fail "$build/views holds the views of $source, not of the routed database"
    head -n 1 "$build/views/$level.antenna.lef" | grep -q "from $build/6_final.odb " \
        || fail "$build/views/$level.antenna.lef was not written from $build/6_final.odb"
done
read -r sum source < "$kit_views/views.md5"
[ "$source" = "$tile_build/6_final.odb" ] || fail "$kit_views holds the views of $source, not of the routed tile"

# ============================================================================
# Cell views of the models
# ============================================================================

# The model check names the Liberty that each model set was timed on at
# each corner, the standard cells first. A model's cell views are given as
# the set (platform or kit), the revision in that Liberty's header and its
# file.
cells_of_model() {
    local set=$1 corner=$2 summary=$checks/$1.summary.txt line cells set_name revision
    [ -f "$summary" ] || fail "missing $summary"
    line=$(grep "^views $set $corner: " "$summary") || fail "$summary names no views of $set at $corner"
    cells=$(echo "${line#*: }" | cut -d' ' -f1)
    case $cells in
        "$FLOW_HOME"/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib) set_name=platform ;;
        "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_*.lib) set_name=kit ;;
        *) fail "$summary: $cells is neither the platform's nor the kit's standard-cell Liberty" ;;
    esac
    revision=$(sed -n 's/^ *revision : "\$Revision: \([0-9.]*\) \$";$/\1/p' "$cells" | head -n 1)
    [ -n "$revision" ] || fail "$cells gives no revision"
    echo "$set_name-$revision:$cells"
}

# ============================================================================
# Files
# ============================================================================

# Corner names of the Liberty models and of the extraction
corners="slow:slow typ:typical fast:fast"

# The tile's models that the top's models were written on
top_tile_models=$(grep -h '^views conv_top [a-z]*: ' "$checks/conv_top.summary.txt" 2>/dev/null \
    | tr ' ' '\n' | grep '/conv_tile_[a-z]*\.lib$' | xargs -r -n 1 dirname | sort -u)
[ "$(echo "$top_tile_models" | grep -c .)" -eq 1 ] \
    || fail "$checks/conv_top.summary.txt does not name one folder of the tile's models"

rm -rf "$folder"
mkdir -p "$folder"
manifest=$folder/MANIFEST
{
    printf '# Hand-off views of conv_tile and conv_top, written by scripts/handoff.sh\n'
    printf '# run %s, commit %s, top from %s\n' "$run" "$commit" "$top_build"
    printf "# conv_top's models rest on the tile's models in %s\n" "$top_tile_models"
    printf '# cells: the standard-cell views that a timing model was made with, as set-revision\n'
    printf '# %-30s  %-40s  %-12s  %-18s  %-14s  %s\n' md5 file run commit cells source
} > "$manifest"

# Arguments: source, target, and for a timing model its cell views
take() {
    local source=$1 target=$2 cells=${3:--}
    [ -s "$source" ] || fail "missing $source"
    mkdir -p "$(dirname "$folder/$target")"
    cp "$source" "$folder/$target"
    printf '%s  %-40s  %-12s  %-18s  %-14s  %s\n' "$(md5sum < "$source" | cut -d' ' -f1)" "$target" "$run" "$commit" \
        "${cells%%:*}" "$source" >> "$manifest"
}

for level in conv_tile conv_top; do
    build=$(build_of $level)
    take "$build/6_final.odb" "$level/$level.odb"
    take "$build/6_final.def" "$level/$level.def"
    take "$build/6_final.gds" "$level/$level.gds"
    take "$build/6_final.v"   "$level/$level.v"
    for pair in $corners; do
        take "$build/6_final.${pair#*:}.spef" "$level/${level}_${pair%%:*}.spef"
    done

    # The mode constraints as written, and the functional mode's as the
    # router wrote them out after routing, resolved, with propagated clocks
    # and the mode's case analysis
    for mode in func shift; do
        take "constraints/$level.$mode.sdc" "$level/$level.$mode.sdc"
    done
    take "$(routed_sdc_of $level)" "$level/$level.routed.sdc"

    # The abstract with its pins' antenna areas, and the timing models
    take "$build/views/$level.antenna.lef" "$level/$level.lef"
    for pair in $corners; do
        corner=${pair%%:*}
        cells=$(cells_of_model $level $corner) || { echo "$cells"; exit 1; }
        take "$build/views/${level}_$corner.lib" "$level/${level}_$corner.lib" "$cells"
    done
    take "$checks/$level.summary.txt" "$level/$level.models.txt"
    [ "$spares" = no ] || take "$(spares_of $level)" "$level/$level.spares.txt"
    [ "$changes" = no ] || [ "$level" != conv_top ] || take "$build/1_plan.txt" "$level/$level.changes.txt"
done

# The mode constraints source the periods and budgets by their path from
# the root, so the hand-off keeps that path
take constraints/periods.sdc constraints/periods.sdc

# The tile's models on the kit's standard-cell views, under the name of
# their library
for pair in $corners; do
    corner=${pair%%:*}
    cells=$(cells_of_model conv_tile_kit $corner) || { echo "$cells"; exit 1; }
    [ "${cells%%-*}" = kit ] || fail "the kit-view model of conv_tile at $corner was made with ${cells#*:}"
    take "$kit_views/conv_tile_$corner.lib" "conv_tile_kit/conv_tile_kit_$corner.lib" "$cells"
done
take "$checks/conv_tile_kit.summary.txt" "conv_tile_kit/conv_tile_kit.models.txt"

# ============================================================================
# Contents
# ============================================================================

# The routed SDC holds exactly the functional mode's case analysis. Both
# are read as handed off, where the mode constraints find the periods.
root=$(pwd)
for level in conv_tile conv_top; do
    (cd "$folder" && tclsh "$root/scripts/handoff_sdc.tcl" $level $level/$level.func.sdc $level/$level.routed.sdc) \
        || fail "$level.routed.sdc does not hold the case analysis of $level.func.sdc"
done

# Each view names its level, and the models their corner and view set
for level in conv_tile conv_top; do
    grep -q "^MACRO $level\$" "$folder/$level/$level.lef" || fail "$level.lef holds no macro $level"
    grep -q "^# antenna areas checked" "$folder/$level/$level.lef" || fail "$level.lef has not been through the antenna step"
    for pair in $corners; do
        grep -q "^library (${level}_${pair%%:*})" "$folder/$level/${level}_${pair%%:*}.lib" \
            || fail "${level}_${pair%%:*}.lib is not the ${pair%%:*} model of $level"
    done
    grep -q "^MODEL PASS $level:" "$folder/$level/$level.models.txt" || fail "the model check of $level has not passed"
done
for pair in $corners; do
    grep -q "^library (conv_tile_kit_${pair%%:*})" "$folder/conv_tile_kit/conv_tile_kit_${pair%%:*}.lib" \
        || fail "conv_tile_kit_${pair%%:*}.lib is not the ${pair%%:*} kit-view model of conv_tile"
done
grep -q "^MODEL PASS conv_tile_kit:" "$folder/conv_tile_kit/conv_tile_kit.models.txt" \
    || fail "the model check of the tile's kit-view models has not passed"

# Signal pins lie on the edge that faces the parent's wiring, supply pins
# on the layer that the parent's grid joins
pin_faults() {
    awk -v edge="$2" -v supply="$3" '
        /^  SIZE / { width = $2 }
        /^  PIN / { pin = $2 }
        /^  END / { pin = "" }
        pin != "" && /^ *LAYER / {
            layer = $2
            if ((pin == "VDD" || pin == "VSS") && layer != supply) print pin " on " layer
        }
        pin != "" && pin != "VDD" && pin != "VSS" && /^ *RECT / {
            if ((edge == "west" && $2 + 0 != 0) || (edge == "east" && $4 + 0 != width)) print pin " off the " edge " edge"
        }' "$1" | sort -u | head -n 5
}
for entry in conv_tile:east:Metal5 conv_top:west:TopMetal2; do
    IFS=: read -r level edge supply <<< "$entry"
    faults=$(pin_faults "$folder/$level/$level.lef" "$edge" "$supply")
    [ -z "$faults" ] || fail "$level.lef: $(echo $faults)"
done

# Each list of spares was written from the level's routed database, and
# names exactly the cells of its netlist whose names start with spare_
if [ "$spares" = yes ]; then
    for level in conv_tile conv_top; do
        build=$(build_of $level)
        list=$folder/$level/$level.spares.txt
        head -n 1 "$list" | grep -qx "# Spare cells of $level in $build/6_final.odb" \
            || fail "$level.spares.txt was not written from $build/6_final.odb"
        listed=$(grep -v '^#' "$list" | awk '{ print $1 }' | sort)
        netlist=$(grep -o '^ *sg13g2_[a-z0-9_]* spare_[A-Za-z0-9_]* ' "$folder/$level/$level.v" | awk '{ print $2 }' | sort)
        [ -n "$listed" ] || fail "$level.spares.txt lists no spare"
        [ "$listed" = "$netlist" ] || fail "$level.spares.txt and $level.v name different spare cells"
    done
fi

# Every cell of the change list is in the top's netlist
if [ "$changes" = yes ]; then
    list=$folder/conv_top/conv_top.changes.txt
    head -n 1 "$list" | grep -q "^# Change list of ECO" || fail "conv_top.changes.txt is no change list"
    cells=$(grep -oE '^ *sg13g2_[a-z0-9_]+ [^ ]+' "$folder/conv_top/conv_top.v" | awk '{ sub(/^\\/, "", $2); print $1, $2 }' | sort -u)
    [ -n "$(grep -v '^#' "$list")" ] || fail "conv_top.changes.txt lists no change"
    while read -r inst cell pin old new; do
        grep -qxF "$cell $inst" <<< "$cells" || fail "conv_top.changes.txt names $inst ($cell), which is not in conv_top.v"
    done < <(grep -v '^#' "$list")
fi

# The top's netlist instantiates the tile, and its GDS holds the tile's cell
grep -q "^ *conv_tile " "$folder/conv_top/conv_top.v" || fail "the top netlist has no conv_tile instance"
grep -qa "conv_tile" "$folder/conv_top/conv_top.gds" || fail "the top GDS has no conv_tile cell"

echo "HANDOFF $(grep -vc '^#' "$manifest") files of run $run, commit $commit, in $folder"
