#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_attempts.py  Power of several routed builds side by side
# ----------------------------------------------------------------------------
"""Figures of several power runs side by side, by unit, tile register group
and clock branch, in mW for the full and the partial load.

    power_attempts.py LABEL=FOLDER [LABEL=FOLDER ...]
"""

import json
import sys

WORKLOADS = ("full", "partial")


def load(folder):
    try:
        with open(f"{folder}/summary.json") as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"POWER ERROR {folder}/summary.json: {error}")


def rows(summary):
    """Label and (full, partial) mW of every row of one run."""
    table = {}
    for name in WORKLOADS:
        table.setdefault("cells", {})[name] = summary["workloads"][name]["cells_mw"]
        table.setdefault("partial / full %", {})[name] = 100 * summary["shares"]["partial"]
        table.setdefault("idle mW", {})[name] = summary["workloads"]["idle"]["cells_mw"]
        for unit, kinds in summary["units_mw"][name].items():
            table.setdefault(f"unit {unit}", {})[name] = sum(kinds.values())
        for row in summary["tile_groups"][name]:
            if row["tile"] not in ("u_tile0", "u_tile2"):
                continue
            label = f"{row['tile']} {row['group']}"
            table.setdefault(label, {})[name] = table.get(label, {}).get(name, 0.0) + \
                row.get("register", 0.0) + row.get("gate", 0.0) + row.get("logic", 0.0)
        for row in summary["branches"][name]:
            if row["level"] not in ("top", "u_tile0", "u_tile2"):
                continue
            label = f"branch {row['level']} {row['branch'].removesuffix('.u_cell')}"
            table.setdefault(label, {})[name] = row["buffer_mw"]
            table.setdefault(label + " buffers", {})[name] = row["buffers"]
    return table


def main():
    runs = []
    for argument in sys.argv[1:]:
        label, _, folder = argument.partition("=")
        if not folder:
            raise SystemExit(f"POWER ERROR argument '{argument}' is not LABEL=FOLDER")
        runs.append((label, rows(load(folder))))
    if not runs:
        raise SystemExit(__doc__)

    labels = []
    for _, table in runs:
        labels += [label for label in table if label not in labels]
    print(f"{'Row':<48}" + "".join(f"{label:>20}" for label, _ in runs))
    for label in labels:
        cells = []
        for _, table in runs:
            values = table.get(label)
            if values is None:
                cells.append(f"{'--':>20}")
            elif label.endswith("buffers"):
                cells.append(f"{values['full']:>20d}")
            elif label.endswith("%") or label == "idle mW":
                cells.append(f"{values['full']:>20.2f}")
            else:
                cells.append(f"{values['full']:>10.3f}{values['partial']:>10.3f}")
        print(f"{label:<48}" + "".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
