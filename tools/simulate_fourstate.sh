#!/bin/bash
# ----------------------------------------------------------------------------
# simulate_fourstate.sh  Four-state simulation from an unknown start
# ----------------------------------------------------------------------------
set -euo pipefail

# Arguments: file list, top module, then plusargs. No start value is given
# to registers or sequential cell tables, so every flop and latch starts at
# X. The cell models' specify blocks hold zero delays and are left out.
# THREADS caps the simulator's threads, its compile included.
files=$1
top=$2
shift 2
threads=${THREADS:-2}
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads" "$@"
