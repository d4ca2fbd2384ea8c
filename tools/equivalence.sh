#!/bin/bash
# ----------------------------------------------------------------------------
# equivalence.sh  Equivalence of a layout netlist against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

# Arguments: level, top module, netlist, RTL files. FLOW_* variables of the
# Makefile give the platform, build folder, black boxes, clocks and threads.
level=$1
top=$2
netlist=$3
shift 3
rtl=$(realpath "$@")

library=$FLOW_PLATFORM/lib/sg13g2_stdcell_slow_1p08V_125C.lib
name=$(basename "$netlist" .v)

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
work=$(realpath "$FLOW_BUILD")/equivalence/$name
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$FLOW_BUILD")/1_synth_stages" "$work/in/stages"

# Macros (the SRAMs) are read from their Liberty and compared at their
# pins. Scan outputs are taken off both sides: the RTL ties them low and the
# netlist drives them from the stitched chains.
boxes=()
for module in $FLOW_BLACKBOXES; do
    boxes+=(--blackbox "$module")
done
macros=()
for lib in ${FLOW_EQ_LIBS:-}; do
    macros+=(--lib "$lib")
done
gatesyn ref --top "$top" --lib "$library" "${macros[@]}" "${boxes[@]}" --threads "$FLOW_THREADS" \
    --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" $rtl \
    > "$work/ref.log" 2>&1

python3 - "$netlist" "$work/in/netlist.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head, body = re.split(r"(?<=\);)", text.split(f"module {top}", 1)[1], maxsplit=1)
head = re.sub(r",\s*\);", "\n);", re.sub(r"\bscan_out\b\s*,?", "", head))
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body)
open(target, "w").write(text.split(f"module {top}", 1)[0] + f"module {top}" + head + body)
PYTHON

constants="scan_en: 0"
for constant in $FLOW_EQ_CONSTANTS; do
    constants="$constants, ${constant%%=*}: ${constant#*=}"
done
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBRARY@|$(echo $library ${FLOW_EQ_LIBS:-} | sed "s/ /', '/g")|g" \
    -e "s|@CLOCKS@|$(echo $FLOW_EQ_CLOCKS | sed "s/ /', '/g")|g" \
    -e "s|@CONSTANTS@|$constants|g" \
    -e "s|@THREADS@|$FLOW_THREADS|g" \
    tools/equivalence_job.yaml > "$work/job.yaml"
if [ "$(wc -w <<< "$FLOW_EQ_CLOCKS")" -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|not equivalent|difference" run.log | tail -5
if [ $status -ne 0 ]; then
    echo "equivalence: $netlist against the RTL of $level failed with exit $status (log: $work/run.log)"
    exit 1
fi
echo "equivalence: $netlist equals the RTL of $level"
