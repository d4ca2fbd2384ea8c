#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_summary.py  Tables and checks of the flat timing sessions
# ----------------------------------------------------------------------------
"""Reads the session reports of flat_timing.sh and writes summary.txt."""

import argparse
import fnmatch
import json
import os
import sys
import tomllib

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CATEGORIES = ["top_to_tile", "tile_to_top", "port_to_tile", "tile_to_port", "tile_to_tile"]
SIDES = {"setup": "max", "hold": "min"}

# Sign-off asks for 5% derates, early and late, on cells and nets
EARLY_DERATE = 0.95
LATE_DERATE = 1.05

# Inside a tile, hold worse than the tile alone by more than this is shown
HOLD_MARGIN_NS = 0.005


class ReportError(Exception):
    pass


# ============================================================================
# Session reports
# ============================================================================

def read_report(path, required):
    """Sections of a report as {name: [fields of each line]}."""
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
            elif current == "details" or not line.strip():
                continue
            elif current is None:
                raise ReportError(f"{path}: a line before the first section: {line}")
            else:
                sections[current].append(line.split("\t"))
    if "end" not in sections:
        raise ReportError(f"{path}: no end section, so the session stopped early")
    for name in required:
        if name not in sections:
            raise ReportError(f"{path}: no section '{name}'")
    return sections


def values(path, sections, name):
    """A section of 'key value' lines as a dict of strings."""
    found = {}
    for fields in sections[name]:
        if len(fields) < 2:
            raise ReportError(f"{path}: unreadable line in '{name}': {fields}")
        found[fields[0]] = fields[1]
    return found


def number(path, text):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: '{text}' is not a number")


def path_list(path, sections, name):
    """(count, [(slack, start, end)]) of a path section."""
    count = None
    paths = []
    for fields in sections[name]:
        if fields[0] == "count" and len(fields) == 2:
            count = int(fields[1])
        elif fields[0] == "path" and len(fields) == 4:
            paths.append((number(path, fields[1]), fields[2], fields[3]))
        else:
            raise ReportError(f"{path}: unreadable line in '{name}': {fields}")
    if count is None:
        raise ReportError(f"{path}: no count in '{name}'")
    return count, paths


def log_messages(path):
    """Warnings and errors of a session log; the sessions are expected to have none."""
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    with open(path) as handle:
        found = [line.strip() for line in handle if "[WARNING" in line or "[ERROR" in line]
    if found:
        raise ReportError(f"{path}: {len(found)} warnings or errors, first: {found[0]}")


def annotation(path, sections):
    """Unannotated drivers; a driver with anything else on its net is a fault."""
    counts = {}
    drivers = []
    for fields in sections["annotation"]:
        if fields[0] == "driver" and len(fields) == 3:
            drivers.append((fields[1], int(fields[2])))
        elif fields[0] in ("unannotated", "partial") and len(fields) == 2:
            counts[fields[0]] = fields[1]
        else:
            raise ReportError(f"{path}: unreadable line in 'annotation': {fields}")
    for key in ("unannotated", "partial"):
        if key not in counts:
            raise ReportError(f"{path}: no '{key}' count in the annotation")
    if int(counts["partial"]):
        raise ReportError(f"{path}: {counts['partial']} partially annotated drivers")
    loaded = [name for name, others in drivers if others > 0]
    if loaded:
        raise ReportError(f"{path}: {len(loaded)} of {len(drivers)} unannotated drivers have loads, "
                          f"first {', '.join(loaded[:5])}")
    return [name for name, _ in drivers]


# ============================================================================
# Constraints as the timer held them
# ============================================================================

def clock_limits(limits_path, mode):
    """[(pattern, hold, setup)] of the locked limits for the mode, first match binding."""
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    entries = []
    for clock in limits.get("timing", {}).get("clock", []):
        if "modes" in clock and mode not in clock["modes"]:
            continue
        if "uncertainty_ns" in clock:
            hold, setup = clock["uncertainty_ns"]
            entries.append((clock["name"], hold, setup))
    if not entries:
        raise ReportError(f"{limits_path}: no clock uncertainty for mode {mode}")
    return entries


def derate_of(words):
    """(sides, kinds, factor) of a design-wide set_timing_derate, else None."""
    flags = {word for word in words[1:] if word.startswith("-")}
    rest = [word for word in words[1:] if not word.startswith("-")]
    if len(rest) != 1 or flags & {"-data", "-clock", "-rise", "-fall", "-cell_check"}:
        return None
    sides = [side for side in ("early", "late") if f"-{side}" in flags] or ["early", "late"]
    kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in flags] or ["cell_delay", "net_delay"]
    return sides, kinds, float(rest[0])


def uncertainty_of(words):
    """(edges, clocks, value) of a set_clock_uncertainty on clocks, else None."""
    flags = {word for word in words[1:] if word.startswith("-")}
    if flags & {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"}:
        return None
    rest = [word.strip("{}[]") for word in words[1:] if not word.startswith("-")]
    rest = [word for word in rest if word and word != "get_clocks"]
    if len(rest) < 2:
        return None
    edges = [edge for edge in ("setup", "hold") if f"-{edge}" in flags] or ["setup", "hold"]
    return edges, rest[1:], float(rest[0])


def check_constraints(sdc_path, limits_path, mode):
    """The derates and uncertainties that the timer held against sign-off's."""
    if not os.path.isfile(sdc_path):
        raise ReportError(f"missing {sdc_path}")
    derates = {}
    uncertainty = {}
    clocks = []
    with open(sdc_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "create_clock" and "-name" in words:
                clocks.append(words[words.index("-name") + 1])
            elif words[0] == "set_timing_derate" and derate_of(words):
                sides, kinds, factor = derate_of(words)
                for side in sides:
                    for kind in kinds:
                        derates[(side, kind)] = factor
            elif words[0] == "set_clock_uncertainty" and uncertainty_of(words):
                edges, names, value = uncertainty_of(words)
                for name in names:
                    for edge in edges:
                        uncertainty[(name, edge)] = value

    faults = []
    for kind in ("cell_delay", "net_delay"):
        early = derates.get(("early", kind), 1.0)
        late = derates.get(("late", kind), 1.0)
        if early > EARLY_DERATE + 1e-6:
            faults.append(f"early {kind} derate {early}, sign-off asks {EARLY_DERATE}")
        if late < LATE_DERATE - 1e-6:
            faults.append(f"late {kind} derate {late}, sign-off asks {LATE_DERATE}")
    if not clocks:
        faults.append("no clock")
    entries = clock_limits(limits_path, mode)
    for clock in clocks:
        match = next((entry for entry in entries if fnmatch.fnmatchcase(clock, entry[0])), None)
        if match is None:
            faults.append(f"no uncertainty limit for clock {clock}")
            continue
        _, hold, setup = match
        for edge, limit in (("setup", setup), ("hold", hold)):
            value = uncertainty.get((clock, edge), 0.0)
            if value < limit - 1e-6:
                faults.append(f"{edge} uncertainty of {clock} {value}, limit {limit}")
    if faults:
        raise ReportError(f"{sdc_path}: " + "; ".join(faults))
    return clocks


# ============================================================================
# Clock arrival
# ============================================================================

def clock_groups(path, sections, clocks, tiles):
    """Group figures of the clocks section as {(group, clock): figures}, and the tile clock entries."""
    groups = {}
    entries = {}
    for fields in sections["clocks"]:
        if fields[0] == "group" and len(fields) == 14:
            key = (fields[1], fields[2])
            if key in groups:
                raise ReportError(f"{path}: group {key[0]} of {key[1]} given twice")
            if not fields[3].isdigit() or int(fields[3]) == 0:
                raise ReportError(f"{path}: group {key[0]} of {key[1]} has the count '{fields[3]}'")
            figures = [number(path, text) for text in fields[4:]]
            groups[key] = {"count": int(fields[3]), "late": figures[:5], "early": figures[5:]}
        elif fields[0] == "entry" and len(fields) == 5:
            entries[(fields[1], fields[2])] = (number(path, fields[3]), number(path, fields[4]))
        else:
            raise ReportError(f"{path}: unreadable line in 'clocks': {fields}")

    needed = [(name, clock) for clock in clocks for name in ("tree", "inputs", "outputs")]
    for tile in tiles:
        tile_clocks = [clock for where, clock in entries if where == tile]
        if not tile_clocks:
            raise ReportError(f"{path}: no clock entry of {tile}")
        needed += [(f"{tile}.{name}", clock) for clock in tile_clocks
                   for name in ("launch", "inputs", "outputs", "capture")]
    if tiles:
        needed += [(f"{launch}_to_{capture}.{name}", clock) for launch in clocks for capture in clocks
                   if launch != capture for name, clock in (("launch", launch), ("capture", capture))]
    missing = [f"{name} of {clock}" for name, clock in needed if (name, clock) not in groups]
    if missing:
        raise ReportError(f"{path}: no clocks line for group {', '.join(missing)}")
    return groups, entries


def group_rows(level, groups):
    rows = []
    for (name, clock), figures in groups.items():
        low, mean, high, spread, offset = figures["late"]
        rows.append([level, name, clock, figures["count"], f"{low:.4f}", f"{mean:.4f}", f"{high:.4f}",
                     f"{spread:.4f}", f"{offset:.4f}", f"{figures['early'][1]:.4f}", f"{figures['early'][3]:.4f}"])
    return rows


def mean_of(groups, name, clock, side="late"):
    return groups[(name, clock)][side][1]


# ============================================================================
# The tile's own sign-off
# ============================================================================

def signoff_figures(folder, definition):
    """Figures of a level's sign-off run, or None when it read another DEF or has not ended."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        return None
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("inputs", {}).get(definition["name"]) != definition["sha256"]:
        return None
    return report.get("figures", {})


def figure(figures, source, kind, mode, corner):
    key = f"{kind}_slack_{mode}_{CORNERS[corner]}_ns"
    if key not in figures:
        raise ReportError(f"{source}/report.json: no figure {key}")
    return figures[key]


def signoff_inside(folder, mode, corner):
    """Worst register-to-register slack of each side in sign-off's endpoint list."""
    path = os.path.join(folder, "timing", mode, CORNERS[corner], "sta.tsv")
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ReportError(f"{path}: unreadable slack line {fields}")
            _, side, _, is_port, slack, end, start = fields
            if is_port != "0" or "/" not in start:
                continue
            worst[side] = min(worst.get(side, float("inf")), float(slack))
    for side in ("max", "min"):
        if side not in worst:
            raise ReportError(f"{path}: no register-to-register {side} slack")
    return worst


# ============================================================================
# Tables
# ============================================================================

def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def slack(value):
    return "-" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--limits", default="signoff/conv_top_125.limits.toml")
    parser.add_argument("--tile-limits", default="signoff/conv_tile_125.limits.toml")
    parser.add_argument("--top-signoff", default="build/signoff/conv_top_125_kit.full")
    parser.add_argument("--tile-signoff", default="build/signoff/conv_tile_125.full")
    arguments = parser.parse_args()
    folder = arguments.folder

    flat_sections = ["session", "link", "constraints", "annotation", "totals", "clocks", "boundary", "details"]
    alone_sections = ["session", "constraints", "annotation", "totals", "clocks"]
    for kind in SIDES:
        flat_sections += [f"paths {kind} {category}" for category in CATEGORIES + ["inside"]]
        alone_sections.append(f"paths {kind} inside")

    totals_rows = []
    boundary_rows = []
    inside_rows = []
    worst_lists = []
    unannotated = {}
    negative = []
    hold_worse = []
    clock_tables = []
    tile_rows = []
    balance_rows = []
    try:
        inputs = {"spef": [], "netlist": [], "def": []}
        with open(os.path.join(folder, "inputs.txt")) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                inputs[fields[0]].append(fields[1:])
        definitions = {}
        for name, stamp in inputs["def"]:
            level = "conv_tile" if "conv_tile" in name else "conv_top"
            definitions[level] = {"name": name, "sha256": stamp}
        if len(definitions) != 2:
            raise ReportError(f"{folder}/inputs.txt does not name both DEFs")
        top_figures = signoff_figures(arguments.top_signoff, definitions["conv_top"])
        tile_figures = signoff_figures(arguments.tile_signoff, definitions["conv_tile"])

        for session in arguments.sessions.split():
            corner, mode = session.split(":")
            base = os.path.join(folder, f"{corner}_{mode}")
            alone_base = os.path.join(folder, f"tile_{corner}_{mode}")
            flat = read_report(base + ".rpt", flat_sections)
            alone = read_report(alone_base + ".rpt", alone_sections)
            clocks = check_constraints(base + ".sdc", arguments.limits, mode)
            tile_clocks = check_constraints(alone_base + ".sdc", arguments.tile_limits, mode)
            unannotated[session] = annotation(base + ".rpt", flat)
            annotation(alone_base + ".rpt", alone)
            log_messages(base + ".log")
            log_messages(alone_base + ".log")

            # Clock arrival, with each difference taken as capture less launch
            tiles = [fields[1] for fields in flat["link"] if fields[0] == "tile" and len(fields) == 3]
            if not tiles:
                raise ReportError(f"{base}.rpt: no tile in 'link'")
            arrivals, entries = clock_groups(base + ".rpt", flat, clocks, tiles)
            alone_arrivals, _ = clock_groups(alone_base + ".rpt", alone, tile_clocks, [])
            clock_tables.append((corner, mode, group_rows("top", arrivals) + group_rows("alone", alone_arrivals)))
            for (tile, clock), (entry, _) in sorted(entries.items()):
                inside = mean_of(arrivals, f"{tile}.inputs", clock) - entry
                alone_inside = mean_of(alone_arrivals, "inputs", clock) if clock in tile_clocks else None
                into = mean_of(arrivals, f"{tile}.inputs", clock) - mean_of(arrivals, f"{tile}.launch", clock)
                out_of = mean_of(arrivals, f"{tile}.capture", clock) - mean_of(arrivals, f"{tile}.outputs", clock)
                tile_rows.append([corner, mode, tile, clock, f"{entry:.4f}", f"{inside:.4f}", slack(alone_inside),
                                  f"{into:+.4f}", f"{out_of:+.4f}"])
            for launch in clocks:
                for capture in clocks:
                    if launch == capture:
                        continue
                    launched = (f"{launch}_to_{capture}.launch", launch)
                    captured = (f"{launch}_to_{capture}.capture", capture)
                    late, early = (mean_of(arrivals, *captured, side) - mean_of(arrivals, *launched, side)
                                   for side in ("late", "early"))
                    balance_rows.append([corner, mode, launch, capture, arrivals[launched]["count"],
                                         arrivals[captured]["count"], f"{late:+.4f}", f"{early:+.4f}"])

            # Totals, with the top's own sign-off, which times the tile by its model
            totals = values(base + ".rpt", flat, "totals")
            setup_wns, setup_tns, hold_wns, hold_tns = (
                number(base, totals[key]) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"))
            top_setup = top_hold = None
            if top_figures is not None:
                top_setup = figure(top_figures, arguments.top_signoff, "setup", mode, corner)
                top_hold = figure(top_figures, arguments.top_signoff, "hold", mode, corner)
            totals_rows.append([corner, mode, slack(setup_wns), slack(setup_tns), slack(top_setup),
                                slack(hold_wns), slack(hold_tns), slack(top_hold)])
            negative += [f"{kind} WNS {value:.4f} ns at {corner} {mode}"
                         for kind, value in (("setup", setup_wns), ("hold", hold_wns)) if value < 0]

            for kind in SIDES:
                # Across the boundary
                row = [corner, mode, kind]
                for category in CATEGORIES:
                    count, paths = path_list(base, flat, f"paths {kind} {category}")
                    row.append(slack(paths[0][0]) if paths else "-")
                    if paths:
                        worst_lists.append((f"{corner} {mode} {kind} {category.replace('_', ' ')}",
                                            paths[: arguments.paths]))
                    if category in ("top_to_tile", "tile_to_top") and count == 0:
                        raise ReportError(f"{base}.rpt: no {kind} path {category.replace('_', ' ')}")
                boundary_rows.append(row)

                # Inside a tile, against the same tile alone and its sign-off
                _, inside = path_list(base, flat, f"paths {kind} inside")
                _, by_itself = path_list(alone_base, alone, f"paths {kind} inside")
                if not inside or not by_itself:
                    raise ReportError(f"{base}: no {kind} path inside a tile")
                worst_lists.append((f"{corner} {mode} {kind} inside", inside[: arguments.paths]))
                worst_inside, start, _ = inside[0]
                worst_alone = by_itself[0][0]
                registers = everything = None
                if tile_figures is not None:
                    registers = signoff_inside(arguments.tile_signoff, mode, corner)[SIDES[kind]]
                    everything = figure(tile_figures, arguments.tile_signoff, kind, mode, corner)
                change = worst_inside - worst_alone
                inside_rows.append([corner, mode, kind, slack(worst_inside), start.split("/")[0],
                                    slack(worst_alone), f"{change:+.4f}", slack(registers), slack(everything)])
                if kind == "hold" and change < -HOLD_MARGIN_NS:
                    hold_worse.append(f"{start.split('/')[0]} at {corner} {mode}: {worst_inside:.4f} ns in the top, "
                                      f"{worst_alone:.4f} ns alone")
    except (ReportError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FLAT ERROR {error}")
        return 1

    lines = ["Flat timing of conv_top with conv_tile in u_tile0 to u_tile3", "", "Inputs"]
    for name, stamp in inputs["netlist"] + inputs["def"]:
        lines.append(f"  {name}  sha256 {stamp}")
    for level, corner, path, source in inputs["spef"]:
        lines.append(f"  {level} {corner}: {path} ({source})")

    lines += ["", "Totals over all paths (ns); sign-off columns are the top's own run, with the tile by its model",
              table(totals_rows, ["corner", "mode", "setup WNS", "setup TNS", "sign-off",
                                  "hold WNS", "hold TNS", "sign-off"])]
    if top_figures is None:
        lines.append("The top's sign-off run has not ended or read another DEF, so its figures are left out.")

    lines += ["", "Worst slack across the tile boundary (ns)",
              table(boundary_rows, ["corner", "mode", "check"] + [category.replace("_", " ") for category in CATEGORIES])]

    lines += ["", "Worst slack inside a tile (ns): in the top, the tile alone, and the tile's sign-off "
              "(register to register, and all paths)",
              table(inside_rows, ["corner", "mode", "check", "in top", "tile", "alone", "change",
                                  "sign-off reg", "sign-off all"])]
    if tile_figures is None:
        lines.append("The tile's sign-off run read another DEF, so its figures are left out.")

    lines += ["", "Clock insertion delay at the registers of each group (ns): late arrival, and the mean and "
              "spread of the early one. Offset is the largest distance from the mean."]
    for corner, mode, rows in clock_tables:
        lines += ["", f"  {corner} corner, {mode} mode",
                  table(rows, ["level", "group", "clock", "count", "min", "mean", "max", "spread", "offset",
                               "early mean", "early spread"])]

    lines += ["", "Tile boundary (ns, late): arrival at the tile's clock pin, the tile's insertion delay in the top "
              "and alone (mean at its input registers), and the mean arrival of the capturing registers less "
              "that of the launching ones, into the tile and out of it",
              table(tile_rows, ["corner", "mode", "tile", "clock", "clock pin", "inside", "alone", "into", "out of"])]

    lines += ["", "Clock crossings (ns): mean arrival at the capturing registers less that at the launching ones",
              table(balance_rows, ["corner", "mode", "launch", "capture", "launching", "capturing", "late", "early"])]

    lines += ["", "Unannotated drivers, each alone on its net"]
    groups = {}
    for session, names in unannotated.items():
        groups.setdefault(tuple(names), []).append(session)
    for names, sessions in groups.items():
        lines.append(f"  {', '.join(sessions)}: {len(names)}")
        lines += [f"    {name}" for name in names]

    lines += ["", f"Worst paths across the boundary and inside the tiles ({arguments.paths} at most each): "
              "slack, startpoint, endpoint"]
    for title, paths in worst_lists:
        lines.append(f"  {title}")
        lines += [f"    {value:9.4f}  {start}  ->  {end}" for value, start, end in paths]

    lines.append("")
    lines += [f"Hold inside a tile is worse in the top: {note}" for note in hold_worse]
    lines += [f"Negative slack: {note}" for note in negative]
    lines.append("FLAT FAIL" if negative else "FLAT PASS")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
