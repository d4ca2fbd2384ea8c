#!/bin/bash
# ----------------------------------------------------------------------------
# simulate_gates.sh  Gate-level simulation with the kit's cell models
# ----------------------------------------------------------------------------
set -euo pipefail

# Arguments: file list, top module, then plusargs. The cell models' specify
# blocks hold zero delays and are left out. THREADS caps the simulator's
# threads.
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify --threads "${THREADS:-4}" "$@"
