#!/bin/bash
# ----------------------------------------------------------------------------
# check_models.sh  Timing models of a level against its netlist
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/views/check_models.sh LEVEL OPTIMISM PESSIMISM [FOLDER]
# from the project root, once the level's views of its routed database are
# written. A model may be easier than the netlist by OPTIMISM and harder by
# PESSIMISM, both in ns. May be set: MODEL_CORNERS (slow typ fast),
# MODEL_BUILD (build/LEVEL, the folder of the routed database), MODEL_VIEWS
# (MODEL_BUILD/views, the folder of the models), MODEL_SPEF
# (MODEL_BUILD/views_CORNER.CORNER.spef, the extraction that the models were
# timed on), MODEL_NAME (LEVEL, the name of the model set in messages and
# file names) and THREADS (4).
#
# The netlist is timed on the Liberty that the views stamp lists for the
# corner: the standard cells named there, or the flow platform's where it
# names none, and the macros' and blocks' views of that corner.

fail() {
    echo "MODEL ERROR $*"
    exit 1
}

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: $0 LEVEL OPTIMISM PESSIMISM [FOLDER]"
    exit 2
fi
level=$1
optimism=$2
pessimism=$3
folder=${4:-build/model_check}
corners=${MODEL_CORNERS:-slow typ fast}
build=${MODEL_BUILD:-build/$level}
views=${MODEL_VIEWS:-$build/views}
spef_pattern=${MODEL_SPEF:-$build/views_CORNER.CORNER.spef}
name=${MODEL_NAME:-$level}
threads=${THREADS:-4}

# ============================================================================
# Inputs
# ============================================================================

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v sta > /dev/null || fail "sta is not installed"
for bound in "$optimism" "$pessimism"; do
    [[ $bound =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "tolerance '$bound' is not a time in ns"
done
[[ $name =~ ^[A-Za-z0-9_]+$ ]] || fail "model set name '$name' has characters other than letters, digits and '_'"
platform_cells=$FLOW_HOME/platforms/ihp-sg13g2/lib

database=$build/6_final.odb
netlist=$build/6_final.v
sdc=$views/$level.views.sdc
stamp=$views/views.md5
for file in "$database" "$netlist" "$sdc" "$stamp" scripts/views/port_timing.tcl; do
    [ -f "$file" ] || fail "missing $file"
done

# The models must come from the routed database that the netlist was
# written with
read -r sum source < "$stamp"
[ "$source" = "$database" ] || fail "$views holds the views of $source, not of $database"
[ "$sum" = "$(md5sum < "$database" | cut -d' ' -f1)" ] \
    || fail "$database has changed since its views were written"

# Every Liberty file in the stamp must be unchanged since the models were
# written
stamped_libs=$(awk '$2 ~ /\.lib$/ { print $2 }' "$stamp")
for lib in $stamped_libs; do
    [ -f "$lib" ] || fail "missing $lib, which $stamp lists"
    [ "$(awk -v lib="$lib" '$2 == lib { print $1 }' "$stamp")" = "$(md5sum < "$lib" | cut -d' ' -f1)" ] \
        || fail "$lib has changed since the views in $views were written"
done

corner_tag() {
    case $1 in
        slow) echo '_slow(_1p08V_125C)?' ;;
        typ)  echo '_typ(_1p20V_25C)?' ;;
        fast) echo '_fast(_1p32V_m(40|55)C)?' ;;
    esac
}

cells_of() {
    case $1 in
        slow) echo sg13g2_stdcell_slow_1p08V_125C ;;
        typ)  echo sg13g2_stdcell_typ_1p20V_25C ;;
        fast) echo sg13g2_stdcell_fast_1p32V_m40C ;;
    esac
}

mkdir -p "$folder"
summary=$folder/$name.summary.txt
: > "$summary"

# ============================================================================
# Corners
# ============================================================================

failed=0
for corner in $corners; do
    [ -n "$(cells_of "$corner")" ] || fail "unknown corner $corner"
    model=$views/${level}_$corner.lib
    spef=${spef_pattern//CORNER/$corner}

    # Standard cells and other views of the corner, as the stamp lists them
    cells=$(echo "$stamped_libs" | grep "/$(cells_of "$corner")\.lib\$" || true)
    if [ -z "$cells" ]; then
        if echo "$stamped_libs" | grep -q '/sg13g2_stdcell_[^/]*\.lib$'; then
            fail "$stamp lists standard cells of other corners but none at $corner"
        fi
        cells=$platform_cells/$(cells_of "$corner").lib
    fi
    [ "$(echo "$cells" | wc -l)" -eq 1 ] || fail "$stamp lists more than one $(cells_of "$corner").lib"
    libs="$cells $(echo "$stamped_libs" | grep -v '/sg13g2_stdcell_[^/]*\.lib$' \
        | grep -E "$(corner_tag "$corner")\.lib\$" | tr '\n' ' ' || true)"
    libs=$(echo $libs)
    for file in "$model" "$spef" $libs; do
        [ -f "$file" ] || fail "missing $file"
    done
    grep -q "^\*DESIGN \"$level\"" "$spef" || fail "$spef is not a SPEF of $level"
    echo "views $name $corner: $libs" | tee -a "$summary"

    base=$folder/${name}_$corner
    echo "$name: $corner corner, netlist on $spef"
    MODEL_ROLE=netlist MODEL_LEVEL=$level MODEL_NETLIST=$netlist MODEL_SDC=$sdc MODEL_LIBS=$libs \
        MODEL_SPEF=$spef MODEL_RESULT=$base.netlist.txt \
        sta -no_init -no_splash -threads "$threads" -exit scripts/views/port_timing.tcl > "$base.netlist.log" 2>&1 \
        || fail "$name $corner: the netlist session failed, see $base.netlist.log"
    echo "$name: $corner corner, model $model"
    MODEL_ROLE=model MODEL_LEVEL=$level MODEL_NETLIST=$netlist MODEL_SDC=$sdc MODEL_LIBS=$model \
        MODEL_RESULT=$base.model.txt \
        sta -no_init -no_splash -threads "$threads" -exit scripts/views/port_timing.tcl > "$base.model.log" 2>&1 \
        || fail "$name $corner: the model session failed, see $base.model.log"
    for role in netlist model; do
        grep -q "^MODEL $role $level: " "$base.$role.log" || fail "$name $corner: the $role session ended early, see $base.$role.log"
        [ -s "$base.$role.txt" ] || fail "$name $corner: the $role session wrote no figures"
    done

    # Each figure of the model beside the netlist's, in ns. A model is
    # easier than its netlist where it gives a smaller setup or hold time,
    # an earlier late arrival or a later early arrival. Setup times and late
    # arrivals come from the late paths, hold times and early arrivals from
    # the early ones, and each kind is summed up on its own.
    if ! awk -v optimism="$optimism" -v pessimism="$pessimism" -v name="$name" -v corner="$corner" \
            -v table="$base.txt" '
        NR == FNR {
            netlist[$1 " " $2 " " $3] = $4
            order[++count] = $1 " " $2 " " $3
            next
        }
        { model[$1 " " $2 " " $3] = $4 }
        END {
            kind["setup"] = "late"; kind["late"] = "late"
            kind["hold"] = "early"; kind["early"] = "early"
            printf "%-22s %-9s %-6s %9s %9s %9s\n", "port", "clock", "check", "netlist", "model", "delta" > table
            for (i = 1; i <= count; i++) {
                key = order[i]
                if (!(key in model)) {
                    print "MODEL ERROR " name " " corner ": the model session did not time " key
                    bad++
                    continue
                }
                a = netlist[key]
                b = model[key]
                split(key, part, " ")
                if (!(part[3] in kind)) {
                    print "MODEL ERROR " name " " corner ": unknown check in " key
                    bad++
                    continue
                }
                if (a == "none" && b == "none") {
                    printf "%-22s %-9s %-6s %9s %9s %9s\n", part[1], part[2], part[3], "-", "-", "-" > table
                    continue
                }
                group = kind[part[3]]
                timed++
                figures[group]++
                if (a == "none" || b == "none") {
                    printf "%-22s %-9s %-6s %9s %9s %9s  FAIL\n", part[1], part[2], part[3], a, b, "-" > table
                    print "MODEL FAIL " name " " corner ": " key " is timed only in the " (a == "none" ? "model" : "netlist")
                    bad++
                    continue
                }
                delta = b - a
                easier = part[3] == "early" ? delta : -delta
                verdict = ""
                if (easier > optimism + 1e-9) {
                    verdict = "easier"
                } else if (-easier > pessimism + 1e-9) {
                    verdict = "harder"
                }
                printf "%-22s %-9s %-6s %9.4f %9.4f %+9.4f%s\n", part[1], part[2], part[3], a, b, delta,
                    verdict == "" ? "" : "  FAIL " verdict > table
                if (verdict != "") {
                    printf "MODEL FAIL %s %s: %s differs by %+.4f ns, the model is %s\n", name, corner, key, delta, verdict
                    bad++
                }
                compared[group]++
                if (easier > most_easier[group] + 0) {
                    most_easier[group] = easier
                    easiest[group] = key
                }
                if (-easier > most_harder[group] + 0) {
                    most_harder[group] = -easier
                    hardest[group] = key
                }
            }
            if (!timed) {
                print "MODEL ERROR " name " " corner ": no port is timed"
                bad++
            }
            printf "MODEL %s %s: %d figures, %d late and %d early\n", name, corner, timed, figures["late"], figures["early"]
            for (g = 1; g <= 2; g++) {
                group = g == 1 ? "late" : "early"
                if (!compared[group]) {
                    printf "MODEL %s %s %s: no figure compared\n", name, corner, group
                    continue
                }
                printf "MODEL %s %s %s: at most %.4f ns easier (%s) and %.4f ns harder (%s)\n",
                    name, corner, group, most_easier[group], easiest[group] == "" ? "none" : easiest[group],
                    most_harder[group], hardest[group] == "" ? "none" : hardest[group]
            }
            exit (bad > 0 ? 1 : 0)
        }' "$base.netlist.txt" "$base.model.txt" | tee -a "$summary"; then
        failed=1
    fi

    # Clock insertion that the model gives at each clock pin, at the
    # smallest input slew of its table
    awk -v corner="$corner" '
        /^ *pin\(/ { pin = $0; gsub(/^ *pin\("?|"?\) *\{.*/, "", pin) }
        /timing_type : (min|max)_clock_tree_path/ { kind = $3; sub(/;/, "", kind); want = 1 }
        want && /values\(/ {
            value = $0; sub(/.*values\("/, "", value); sub(/[,"].*/, "", value)
            insertion[pin " " kind] = value; want = 0
        }
        END {
            for (key in insertion) {
                split(key, part, " ")
                if (part[2] == "min_clock_tree_path")
                    printf "insertion %s %s: %s to %s ns\n", corner, part[1], insertion[key],
                        insertion[part[1] " max_clock_tree_path"]
            }
        }' "$model" | sort | tee -a "$summary"
done

if [ $failed -ne 0 ]; then
    echo "MODEL FAIL $name: a model is more than $optimism ns easier or $pessimism ns harder than the netlist" | tee -a "$summary"
    exit 1
fi
echo "MODEL PASS $name: $(echo $corners | wc -w) corners, no model more than $optimism ns easier or $pessimism ns harder than the netlist" \
    | tee -a "$summary"
