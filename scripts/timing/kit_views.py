#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kit_views.py  Worst slack on two sets of cell views
# ----------------------------------------------------------------------------
"""Compares the flat timing runs of kit_views.sh and writes summary.txt."""

import argparse
import hashlib
import os
import re
import sys

VIEWS = ["platform", "kit"]
CELL_LIBS = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}

# Setup is judged at the slow corner and hold at the fast one
CHECKS = [("setup", "slow"), ("hold", "fast")]

# Figures in the reports carry four decimals
ROUNDING_NS = 0.00015


class ReportError(Exception):
    pass


# ============================================================================
# Session reports
# ============================================================================

def read_report(path):
    """Lines of each section of a report, as {name: [lines]}."""
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("== "):
                current = line[3:]
                sections[current] = []
            elif current is not None:
                sections[current].append(line)
            elif line.strip():
                raise ReportError(f"{path}: a line before the first section: {line}")
    if "end" not in sections:
        raise ReportError(f"{path}: no end section, so the session stopped early")
    return sections


def section(path, sections, name):
    if name not in sections:
        raise ReportError(f"{path}: no section '{name}'")
    return sections[name]


def number(path, text):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: '{text}' is not a number")


def totals(path, sections):
    found = {}
    for line in section(path, sections, "totals"):
        fields = line.split("\t")
        if not line.strip():
            continue
        if len(fields) != 2:
            raise ReportError(f"{path}: unreadable line in 'totals': {line}")
        found[fields[0]] = number(path, fields[1])
    for key in ("setup_wns", "hold_wns"):
        if key not in found:
            raise ReportError(f"{path}: no {key} in 'totals'")
    return {"setup": found["setup_wns"], "hold": found["hold_wns"]}


def cell_library(path, sections, corner):
    """The standard-cell Liberty that the session read."""
    found = [line.split("\t")[1] for line in section(path, sections, "session")
             if line.startswith("library\t") and os.path.basename(line.split("\t")[1]) == CELL_LIBS[corner]]
    if len(found) != 1:
        raise ReportError(f"{path}: {len(found)} standard-cell libraries of the {corner} corner in 'session'")
    return found[0]


def worst_listed(path, sections, kind):
    """(slack, start, end) of the first path of a register-to-register list."""
    for line in section(path, sections, f"paths {kind} inside"):
        fields = line.split("\t")
        if fields[0] == "path" and len(fields) == 4:
            return number(path, fields[1]), fields[2], fields[3]
        if fields[0] != "count" and line.strip():
            raise ReportError(f"{path}: unreadable line in 'paths {kind} inside': {line}")
    raise ReportError(f"{path}: no path in 'paths {kind} inside'")


def worst_detailed(path, sections, kind):
    """(slack, start, end) of the worst of the full paths that the report gives for each path group."""
    lines = section(path, sections, "details")
    title = f"-- worst {kind} overall"
    if title not in lines:
        raise ReportError(f"{path}: no '{title}' in 'details'")
    first = lines.index(title) + 1
    last = next((index for index in range(first, len(lines)) if lines[index].startswith("-- ")), len(lines))
    paths = []
    start = end = None
    for line in lines[first:last]:
        if line.startswith("Startpoint: "):
            if start is not None:
                raise ReportError(f"{path}: a path without its slack under '{title}'")
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            if start is None or end is None:
                raise ReportError(f"{path}: a slack line without its start and end under '{title}'")
            paths.append((number(path, line.split()[0]), start, end))
            start = end = None
    if start is not None:
        raise ReportError(f"{path}: a path without its slack under '{title}'")
    if not paths:
        raise ReportError(f"{path}: no path under '{title}'")
    return min(paths)


# A SPEF extracted in a session's own folder is compared by its content
# without its *DATE line, since each view's sessions extract their own copy
def inputs_of(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    lines = []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "spef" and len(fields) >= 5 and fields[4].startswith("extracted"):
                if not os.path.isfile(fields[3]):
                    raise ReportError(f"{path}: missing {fields[3]}")
                digest = hashlib.md5()
                with open(fields[3], "rb") as spef:
                    for spef_line in spef:
                        if not spef_line.startswith(b"*DATE "):
                            digest.update(spef_line)
                fields[3] = "md5 " + digest.hexdigest()
            lines.append("\t".join(fields) + "\n")
    if not lines:
        raise ReportError(f"{path} is empty")
    return sorted(lines)


def revision(library):
    with open(library) as handle:
        for line in handle:
            match = re.search(r'revision\s*:\s*"\$Revision:\s*([^ $]+)', line)
            if match:
                return match.group(1)
            if line.lstrip().startswith("cell"):
                break
    raise ReportError(f"{library}: no revision in its header")


# ============================================================================
# Tables
# ============================================================================

def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--platform", required=True, help="folder of the platform's cell Liberty")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Liberty")
    arguments = parser.parse_args()
    folders = {"platform": arguments.platform, "kit": arguments.kit}

    results = {}
    libraries = {}
    inputs = set()
    try:
        for session in arguments.sessions.split():
            corner, mode = session.split(":")
            stamps = {}
            for view in VIEWS:
                run = os.path.join(arguments.folder, view, f"{corner}_{mode}")
                stamps[view] = inputs_of(os.path.join(run, "inputs.txt"))
                flat_path = os.path.join(run, f"{corner}_{mode}.rpt")
                alone_path = os.path.join(run, f"tile_{corner}_{mode}.rpt")
                flat = read_report(flat_path)
                alone = read_report(alone_path)

                # Each session must have read this view's cells
                for path, sections in ((flat_path, flat), (alone_path, alone)):
                    library = cell_library(path, sections, corner)
                    if os.path.dirname(os.path.realpath(library)) != os.path.realpath(folders[view]):
                        raise ReportError(f"{path}: read {library}, not the {view} views in {folders[view]}")
                    libraries[(view, corner)] = library

                flat_totals = totals(flat_path, flat)
                alone_totals = totals(alone_path, alone)
                for kind in ("setup", "hold"):
                    detailed = worst_detailed(flat_path, flat, kind)
                    if abs(detailed[0] - flat_totals[kind]) > ROUNDING_NS:
                        raise ReportError(f"{flat_path}: worst {kind} path {detailed[0]:.4f} ns, "
                                          f"totals {flat_totals[kind]:.4f} ns")
                    results[(view, corner, mode, kind)] = {
                        "top": detailed,
                        "tile": (alone_totals[kind], None, None),
                        "tile registers": worst_listed(alone_path, alone, kind),
                    }

            # Both views must time the same netlists, layouts and parasitics
            if stamps["platform"] != stamps["kit"]:
                raise ReportError(f"the {session} runs of the two views read different inputs")
            inputs.update(stamps["platform"])
        revisions = {view: {corner: revision(libraries[(view, corner)]) for corner in CELL_LIBS} for view in VIEWS}
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"KIT ERROR {error}")
        return 1

    lines = ["Worst slack of both levels on the flow platform's and the kit's standard-cell views", "",
             "Views"]
    for view in VIEWS:
        for corner in CELL_LIBS:
            lines.append(f"  {view:8s} {corner}: {libraries[(view, corner)]} (revision {revisions[view][corner]})")
    lines += ["", "Inputs, the same for both views"]
    lines += [f"  {line.rstrip()}" for line in sorted(inputs)]

    levels = [("top", "top with tiles, all paths"), ("tile", "tile alone, all paths"),
              ("tile registers", "tile alone, register to register")]
    rows = []
    ends = []
    sessions = [session.split(":") for session in arguments.sessions.split()]
    for kind, corner in CHECKS:
        for level, title in levels:
            for session_corner, mode in sessions:
                if session_corner != corner:
                    continue
                platform = results[("platform", corner, mode, kind)][level]
                kit = results[("kit", corner, mode, kind)][level]
                rows.append([title, mode, f"{kind} {corner}", f"{platform[0]:.4f}", f"{kit[0]:.4f}",
                             f"{kit[0] - platform[0]:+.4f}"])
                for view, path in (("platform", platform), ("kit", kit)):
                    if path[1] is not None:
                        ends.append(f"  {title}, {mode}, {kind} {corner}, {view}: {path[0]:.4f}  "
                                    f"{path[1]}  ->  {path[2]}")
    lines += ["", "Worst slack (ns); difference is kit less platform",
              table(rows, ["level", "mode", "check", "platform", "kit", "difference"])]

    other = []
    for session_corner, mode in sessions:
        for kind in ("setup", "hold"):
            if (kind, session_corner) in CHECKS:
                continue
            for level, title in levels[:2]:
                platform = results[("platform", session_corner, mode, kind)][level][0]
                kit = results[("kit", session_corner, mode, kind)][level][0]
                other.append([title, mode, f"{kind} {session_corner}", f"{platform:.4f}", f"{kit:.4f}",
                              f"{kit - platform:+.4f}"])
    if other:
        lines += ["", "The other check of each corner (ns)",
                  table(other, ["level", "mode", "check", "platform", "kit", "difference"])]

    lines += ["", "Worst paths: slack, startpoint, endpoint"] + ends
    negative = [row for row in rows + other if float(row[4]) < 0 or float(row[3]) < 0]
    lines += ["", f"Negative slack in {len(negative)} rows" if negative else "No negative slack",
              "KIT DONE"]

    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.folder, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
