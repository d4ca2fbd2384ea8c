#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_compare.py  Power figures of one stage against another
# ----------------------------------------------------------------------------
"""Deviation of a stage's power figures from a reference stage's."""

import argparse
import json
import sys

WORKLOADS = ("full", "partial", "idle")


def load(folder):
    try:
        with open(f"{folder}/summary.json") as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"POWER ERROR {folder}/summary.json: {error}")


def branch(summary, workload, level, name):
    rows = [row for row in summary["branches"][workload] if row["level"] == level and row["branch"] == name]
    if len(rows) != 1:
        raise SystemExit(f"POWER ERROR no branch '{name}' of {level} in the {workload} workload")
    return rows[0]


def figures(summary):
    values = []
    for name in WORKLOADS:
        values.append((f"{name} cells mW", summary["workloads"][name]["cells_mw"]))
    values.append(("partial/full %", 100 * summary["shares"]["partial"]))
    values.append(("idle/full %", 100 * summary["shares"]["idle"]))
    for name in WORKLOADS:
        values.append((f"{name} clock mW", summary["workloads"][name]["groups_mw"]["Clock"]))
    for name in WORKLOADS:
        values.append((f"{name} top tree root mW", branch(summary, name, "top", "clk root")["buffer_mw"]))
    values.append(("top tree root buffers", branch(summary, "full", "top", "clk root")["buffers"]))
    for name in ("full", "partial"):
        values.append((f"{name} u_tile0 trunk mW", branch(summary, name, "u_tile0", "trunk")["buffer_mw"]))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", help="power folder of the stage under test")
    parser.add_argument("reference", help="power folder of the reference stage")
    args = parser.parse_args()

    stage = figures(load(args.stage))
    reference = figures(load(args.reference))
    print(f"{'Figure':<26}{args.reference:>22}{args.stage:>22}{'Deviation':>11}")
    for (label, value), (_, expected) in zip(stage, reference):
        if label.endswith("%"):
            deviation = f"{value - expected:>+8.1f} pt"
        elif expected:
            deviation = f"{100 * (value - expected) / expected:>+10.1f}%"
        else:
            deviation = f"{'--':>11}"
        digits = 0 if isinstance(value, int) else 3
        print(f"{label:<26}{expected:>22.{digits}f}{value:>22.{digits}f}{deviation}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
