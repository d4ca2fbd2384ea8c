#!/bin/bash
# ----------------------------------------------------------------------------
# simulate_bench.sh  RTL simulation of a testbench run
# ----------------------------------------------------------------------------
set -euo pipefail

# Arguments: file list, top module, then plusargs. THREADS caps the
# simulator's threads, its compile included.
files=$1
top=$2
shift 2
threads=${THREADS:-4}
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" "$@"
