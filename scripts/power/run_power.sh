#!/bin/bash
# ----------------------------------------------------------------------------
# run_power.sh  Standard-cell power of the three workloads
# ----------------------------------------------------------------------------
set -euo pipefail

# Usage: scripts/power/run_power.sh TOP_NETLIST TILE_NETLIST [FOLDER]
# from the project root. THREADS (default 4), POWER_SIMULATOR (default
# tools/simulate_activity.sh), POWER_BENCH (tb/conv_tb.sv), POWER_CASES
# (tests/cases/signed_out, the bench's case folder) and POWER_PARASITICS (signoff, or
# extract to extract every routed level here) may be set in the environment.
# A routed netlist (6_final.v) is analysed with the parasitics of its layout,
# and a placed one (5_2_cts.v, say) with wires estimated from its DEF. The
# top's wires read the tile's abstract and typical model from views beside
# the tile netlist, or from POWER_TILE_LEF and POWER_TILE_LIB.

fail() {
    echo "POWER ERROR $*"
    exit 1
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 TOP_NETLIST TILE_NETLIST [FOLDER]"
    exit 2
fi
top_netlist=$1
tile_netlist=$2
folder=${3:-build/power/$(basename "$top_netlist" .v)}
threads=${THREADS:-4}
simulator=${POWER_SIMULATOR:-tools/simulate_activity.sh}
bench=${POWER_BENCH:-tb/conv_tb.sv}
cases=${POWER_CASES:-tests/cases/signed_out}
parasitics=${POWER_PARASITICS:-signoff}

# ============================================================================
# Inputs
# ============================================================================

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
case $parasitics in
    signoff | extract) ;;
    *) fail "POWER_PARASITICS is $parasitics, neither signoff nor extract" ;;
esac
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sdc=constraints/conv_top.func.sdc

for file in "$top_netlist" "$tile_netlist" "$cell_library" "$sdc" "$bench" "$simulator"; do
    [ -f "$file" ] || fail "missing $file"
done
for tool in python3 sta openroad; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# The top holds the tiles as instances of the separate tile netlist
grep -q "^module conv_top\b" "$top_netlist" || fail "$top_netlist has no module conv_top"
grep -q "^ *conv_tile " "$top_netlist" || fail "$top_netlist has no conv_tile instance"
grep -q "^module conv_tile\b" "$tile_netlist" || fail "$tile_netlist has no module conv_tile"
if grep -q "^module conv_tile\b" "$top_netlist"; then
    fail "$top_netlist defines conv_tile itself"
fi

period_ns=$(scripts/timing/period.sh clk_period) || fail "no clk period"

rm -rf "$folder"
mkdir -p "$folder"

# ============================================================================
# Parasitics
# ============================================================================

# A routed netlist takes sign-off's typical SPEF when sign-off read the same
# DEF, else a SPEF extracted here from that DEF. With POWER_PARASITICS=extract
# it always takes its own, so that the figures do not depend on whether a
# sign-off run beside it has ended. A placed netlist (the clock
# tree stage, say) takes wires estimated from its placement. Synthesis has
# no DEF, so its netlist is analysed with pin capacitance only.
corner=typ_1p20V_25C
platform=$FLOW_HOME/platforms/ihp-sg13g2
tile_lef=${POWER_TILE_LEF:-$(dirname "$tile_netlist")/views/conv_tile.lef}
tile_lib=${POWER_TILE_LIB:-$(dirname "$tile_netlist")/views/conv_tile_typ.lib}

spef=""
parasitics_of() {
    local netlist=$1 level=$2
    local def=${netlist%.v}.def
    local signoff=build/signoff/$level.full
    spef=""
    if [ "$(basename "$netlist")" != 6_final.v ]; then
        [ -f "$def" ] || return 0
        estimate_of "$def" "$level"
        return 0
    fi
    [ -f "$def" ] || fail "missing $def beside $netlist"

    if [ "$parasitics" = signoff ] && [ -f "$signoff/parasitics/$corner.spef" ] && [ -f "$signoff/report.json" ]; then
        local read_sum
        read_sum=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
            "$signoff/report.json" "$def") || fail "cannot read $signoff/report.json"
        if [ "$read_sum" = "$(sha256sum "$def" | cut -d' ' -f1)" ]; then
            spef=$signoff/parasitics/$corner.spef
            return 0
        fi
        echo "$level: sign-off read another $def, so its parasitics are extracted here"
    fi

    local lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
    if [ "$level" = conv_top ]; then
        [ -f "$tile_lef" ] || fail "missing $tile_lef"
        lefs="$lefs $tile_lef"
        for memory in $(grep -o "^ *RM_IHPSG13_[A-Za-z0-9_]*" "$netlist" | sort -u); do
            lefs="$lefs $kit/sg13g2_sram/lef/$memory.lef"
        done
    fi
    echo "$level: extraction of $def"
    EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_RULES=$platform/IHP_rcx_patterns.rules \
    EXTRACT_SPEF=$folder/$level.spef \
        openroad -no_init -no_splash -threads "$threads" -exit scripts/power/extract.tcl \
        > "$folder/$level.extract.log" 2>&1 || fail "$level: extraction failed, see $folder/$level.extract.log"
    [ -s "$folder/$level.spef" ] || fail "$level: extraction wrote no SPEF"
    spef=$folder/$level.spef
}

estimate_of() {
    local def=$1 level=$2
    local lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
    local libs=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    if [ "$level" = conv_top ]; then
        [ -f "$tile_lef" ] || fail "missing $tile_lef"
        [ -f "$tile_lib" ] || fail "missing $tile_lib"
        lefs="$lefs $tile_lef"
        libs="$libs $tile_lib"
        for memory in $(grep -o "^ *RM_IHPSG13_[A-Za-z0-9_]*" "${def%.def}.v" | sort -u); do
            lefs="$lefs $kit/sg13g2_sram/lef/$memory.lef"
            libs="$libs $kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib"
        done
    fi
    echo "$level: wires estimated from the placement of $def"
    ESTIMATE_LEFS=$lefs ESTIMATE_LIBS=$libs ESTIMATE_DEF=$def ESTIMATE_SDC=constraints/$level.func.sdc \
    ESTIMATE_RC=$platform/setRC.tcl ESTIMATE_SPEF=$folder/$level.spef \
        openroad -no_init -no_splash -threads "$threads" -exit scripts/power/estimate.tcl \
        > "$folder/$level.estimate.log" 2>&1 || fail "$level: estimation failed, see $folder/$level.estimate.log"
    [ -s "$folder/$level.spef" ] || fail "$level: estimation wrote no SPEF"
    spef=$folder/$level.spef
}

# Pairs of instance path and SPEF, "-" for the top itself
spefs=""
parasitics_of "$top_netlist" conv_top
top_parasitics=${spef:-none}
[ -z "$spef" ] || spefs="- $spef"

parasitics_of "$tile_netlist" conv_tile
tile_parasitics=${spef:-none}
if [ -n "$spef" ]; then
    tiles=$(sed -n 's/^ *conv_tile \([A-Za-z0-9_]*\) .*/\1/p' "$top_netlist")
    [ -n "$tiles" ] || fail "no tile instance names in $top_netlist"
    for tile in $tiles; do
        spefs="$spefs $tile $spef"
    done
fi

# ============================================================================
# Simulation models
# ============================================================================

# Standard cells are modelled from the Liberty, because the kit's own Verilog
# cell models do not run in Verilator, which the bench must also run in.
python3 scripts/power/liberty_cells.py "$cell_library" "$folder/cells.v" > "$folder/cells.log" 2>&1 \
    || fail "cell models: $(tail -n 1 "$folder/cells.log")"

memories=$(grep -o "^ *RM_IHPSG13_[A-Za-z0-9_]*" "$top_netlist" | sort -u || true)
[ -n "$memories" ] || fail "no kit memories in $top_netlist"

libraries=$cell_library
models=""
for memory in $memories; do
    [ -f "$kit/sg13g2_sram/verilog/$memory.v" ] || fail "no model of $memory"
    [ -f "$kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib" ] || fail "no typical Liberty of $memory"
    models="$models $kit/sg13g2_sram/verilog/$memory.v"
    libraries="$libraries $kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib"
done

printf '%s\n' "+define+FUNCTIONAL" $models \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$folder/cells.v" "$tile_netlist" "$top_netlist" \
    "$bench" scripts/power/power_top.sv > "$folder/files.f"

# ============================================================================
# Workloads
# ============================================================================

for workload in full:workload partial:partial idle:idle; do
    name=${workload%%:*}
    test=${workload#*:}
    base=$folder/$name

    # A whole run of the case on the netlist must pass, and gives the marks
    echo "$name: simulation of the netlist"
    THREADS=$threads "$simulator" "$folder/files.f" power_top - 0 \
        "+test=$test" "+cases=$cases" "+period_ns=$period_ns" > "$base.run.log" 2>&1 \
        || fail "$name: the simulation failed, see $base.run.log"
    grep -q "^BENCH PASS$" "$base.run.log" || fail "$name: no BENCH PASS in $base.run.log"
    ! grep -q "BENCH FAIL" "$base.run.log" || fail "$name: BENCH FAIL in $base.run.log"

    mark1=$(sed -n 's/^\[\([0-9]*\)\] mark 1$/\1/p' "$base.run.log")
    mark2=$(sed -n 's/^\[\([0-9]*\)\] mark 2$/\1/p' "$base.run.log")
    [[ $mark1 =~ ^[0-9]+$ && $mark2 =~ ^[0-9]+$ ]] || fail "$name: not one mark 1 and one mark 2 in $base.run.log"

    # The bench's clock rises for cycle k at (k - 0.5) periods. The window
    # starts and ends a quarter period before the rising edges of the marked
    # cycles, so that no event of the design falls on its bounds.
    start_ps=$(awk -v mark="$mark1" -v period="$period_ns" 'BEGIN { printf "%d", (mark - 0.75) * period * 1000 + 0.5 }')
    end_ns=$(awk -v mark="$mark2" -v period="$period_ns" 'BEGIN { printf "%.3f", (mark - 0.75) * period }')
    printf 'mark1 %s\nmark2 %s\nstart_ps %s\nend_ns %s\n' "$mark1" "$mark2" "$start_ps" "$end_ns" > "$base.window"

    # The second run records the window and stops at its end
    echo "$name: activity of cycles $mark1 to $mark2"
    THREADS=$threads "$simulator" "$folder/files.f" power_top "$base.saif" "$start_ps" \
        "+test=$test" "+cases=$cases" "+period_ns=$period_ns" "+power_end_ns=$end_ns" > "$base.activity.log" 2>&1 \
        || fail "$name: the activity run failed, see $base.activity.log"
    ! grep -q "BENCH FAIL" "$base.activity.log" || fail "$name: BENCH FAIL in $base.activity.log"
    grep -q "^POWER WINDOW END .* cycle $((mark2 - 1))$" "$base.activity.log" \
        || fail "$name: the activity run did not end with the window, see $base.activity.log"
    [ -s "$base.saif" ] || fail "$name: no activity written"

    # The power tool's reader keeps the backslash of an escaped '.' or '$',
    # so such instance names would match nothing. It is removed.
    sed -i 's/\\\([.$]\)/\1/g' "$base.saif"

    echo "$name: power"
    POWER_LIBS=$libraries \
    POWER_NETLISTS="$tile_netlist $top_netlist" \
    POWER_TOP=conv_top \
    POWER_SDC=$sdc \
    POWER_SAIF=$base.saif \
    POWER_SCOPE=power_top/u_tb/dut \
    POWER_SPEFS=$spefs \
        sta -threads "$threads" -no_init -exit scripts/power/power.tcl > "$base.power.rpt" 2>&1 \
        || fail "$name: power analysis failed, see $base.power.rpt"
done

# ============================================================================
# Table and checks
# ============================================================================

python3 scripts/power/power_table.py "$folder" --period-ns "$period_ns" \
    --netlists "$top_netlist $tile_netlist" --libraries "$libraries" --parasitics "top $top_parasitics, tiles $tile_parasitics"
