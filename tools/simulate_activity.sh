#!/bin/bash
# ----------------------------------------------------------------------------
# simulate_activity.sh  Simulation with switching activity from a given time
# ----------------------------------------------------------------------------
set -euo pipefail

# Arguments: file list, top module, SAIF file (- for none), start of the
# activity in ps, then plusargs. THREADS caps the simulator's threads.
files=$1
top=$2
saif=$3
from_ps=$4
shift 4

activity=()
if [ "$saif" != - ]; then
    activity=(--activity "$saif" --activity-from "$from_ps")
fi
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads "${THREADS:-4}" "${activity[@]}" "$@"
