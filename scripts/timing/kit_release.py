#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kit_release.py  Release judgement of the kit-views probe
# ----------------------------------------------------------------------------
"""Fails on any negative row of a kit-views probe, on either set of views."""

import argparse
import os
import re
import sys

from kit_views import VIEWS, table

HEADER = ["level", "mode", "check", "platform", "kit", "difference"]
TABLES = ["Worst slack (ns); difference is kit less platform", "The other check of each corner (ns)"]

# Rows of a probe over both corners and modes: every level at the check that
# each corner judges, and the top and the whole tile at the other one
LEVELS = ["top with tiles, all paths", "tile alone, all paths", "tile alone, register to register"]
MODES = ["func", "shift"]
EXPECTED = ({(level, mode, check) for level in LEVELS for mode in MODES for check in ("setup slow", "hold fast")}
            | {(level, mode, check) for level in LEVELS[:2] for mode in MODES for check in ("hold slow", "setup fast")})


class SummaryError(Exception):
    pass


# ============================================================================
# Probe summary
# ============================================================================

def read_summary(folder):
    """Rows {(level, mode, check): {view: slack}} and worst paths of one probe run."""
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[-1] != "KIT DONE":
        raise SummaryError(f"{path}: no closing 'KIT DONE', so the probe did not finish")

    rows = {}
    for title in TABLES:
        if title not in lines:
            raise SummaryError(f"{path}: no table '{title}'")
        index = lines.index(title) + 1
        rule = lines[index] if index < len(lines) else ""
        if not re.fullmatch(r"[- ]+", rule) or lines[index + 2] != rule:
            raise SummaryError(f"{path}: the table '{title}' has no header")
        if re.split(r"\s{2,}", lines[index + 1].strip()) != HEADER:
            raise SummaryError(f"{path}: unexpected header of '{title}': {lines[index + 1]}")
        index += 3
        count = 0
        while index < len(lines) and lines[index] != rule:
            fields = re.split(r"\s{2,}", lines[index].strip())
            if len(fields) != len(HEADER):
                raise SummaryError(f"{path}: unreadable row of '{title}': {lines[index]}")
            key = tuple(fields[:3])
            if key in rows:
                raise SummaryError(f"{path}: row {' / '.join(key)} appears twice")
            try:
                rows[key] = {view: float(text) for view, text in zip(VIEWS, fields[3:5])}
            except ValueError:
                raise SummaryError(f"{path}: a slack of row {' / '.join(key)} is not a number")
            count += 1
            index += 1
        if index == len(lines):
            raise SummaryError(f"{path}: the table '{title}' has no closing rule")
        if count == 0:
            raise SummaryError(f"{path}: the table '{title}' has no row")

    missing = sorted(EXPECTED - set(rows))
    if missing:
        raise SummaryError(f"{path}: lacks {len(missing)} of the {len(EXPECTED)} rows, "
                           f"the first {' / '.join(missing[0])}")
    extra = sorted(set(rows) - EXPECTED)
    if extra:
        raise SummaryError(f"{path}: unexpected row {' / '.join(extra[0])}")

    # "  title, mode, check, view: slack  start  ->  end"
    paths = {}
    for line in lines:
        match = re.fullmatch(r"  (.+), (\w+), (\w+ \w+), (platform|kit): (-?[0-9.]+)  (.+)", line)
        if match:
            paths[(match.group(1), match.group(2), match.group(3), match.group(4))] = match.group(6)
    return path, rows, paths


def inputs_of(path):
    """Netlists named in the summary's inputs."""
    with open(path) as handle:
        return [line.split("\t")[1] for line in handle if line.startswith("  netlist\t")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="probe folder of the top to be released")
    parser.add_argument("--before", help="probe folder of the top it replaces, for comparison")
    arguments = parser.parse_args()

    try:
        path, rows, paths = read_summary(arguments.released)
        before = None
        if arguments.before:
            before_path, before_rows, _ = read_summary(arguments.before)
            before = before_rows
    except (SummaryError, OSError) as error:
        print(f"KIT ERROR {error}")
        return 1

    lines = ["Kit-views probe of the released top"]
    for name, folder in (("released", arguments.released), ("before", arguments.before)):
        if folder:
            netlists = inputs_of(os.path.join(folder, "summary.txt"))
            lines.append(f"  {name:9s} {folder}: {', '.join(netlists) or 'no netlist named'}")

    header = ["level", "mode", "check"]
    if before is not None:
        header += ["platform before", "platform after", "kit before", "kit after"]
    else:
        header += ["platform", "kit"]
    body = []
    for key in rows:
        figures = []
        for view in VIEWS:
            if before is not None:
                figures.append(f"{before[key][view]:.4f}")
            figures.append(f"{rows[key][view]:.4f}")
        body.append(list(key) + figures)
    lines += ["", "Worst slack (ns) on both sets of views", table(body, header)]

    negative = [(key, view) for key in rows for view in VIEWS if rows[key][view] < 0]
    lines.append("")
    for (level, mode, check), view in negative:
        worst = paths.get((level, mode, check, view), "path not listed")
        lines.append(f"Negative: {level}, {mode}, {check}, {view} views: {rows[(level, mode, check)][view]:.4f} ns"
                     f"  {worst}")
    if negative:
        lines.append(f"KIT RELEASE FAIL {len(negative)} negative {'row' if len(negative) == 1 else 'rows'} in {path}")
    else:
        lines.append(f"KIT RELEASE PASS no negative row in {len(rows)} rows on either set of views")
    print("\n".join(lines))
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
