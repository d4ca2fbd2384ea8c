#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_nets.py  Power change of two layouts traced to nets
# ----------------------------------------------------------------------------
"""Standard-cell power of one workload in two power runs of the same design,
split by the nets whose wires differ between their layouts."""

import argparse
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
TILE_PREFIX = "u_tile"

# A net whose extracted capacitance moved by less than this (pF) counts as
# unchanged, since the SPEF carries six significant digits
CAPACITANCE_FLOOR = 1e-6

# The instances of one run must add up to its design's standard-cell total
# within this share, about the rounding of 325,000 report rows (0.24 uW of
# 81.6 mW in release 1.3's full load)
SUM_TOLERANCE = 1e-5


class TraceError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")


# ============================================================================
# Power reports
# ============================================================================

def read_power(path):
    """Design groups and every instance's internal, switching and leakage
    power, in W."""
    groups = {}
    instances = {}
    section = None
    seen = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"== (\w+)", line)
            if match:
                section = match.group(1)
                seen.add(section)
                continue
            if section == "design":
                fields = line.split()
                if len(fields) >= 5 and fields[0] in GROUPS:
                    groups[fields[0]] = [float(value) for value in fields[1:4]]
            elif section == "instances":
                match = re.match(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}\s+(\S+)$", line)
                if match:
                    instances[plain(match.group(4))] = [float(match.group(index)) for index in (1, 2, 3)]
                elif line.strip() and not re.match(r"^\s*(Internal|Power|-+$)", line):
                    raise TraceError(f"{path}: cannot read '{line.rstrip()}' in the instances section")
    for name in ("design", "instances", "end"):
        if name not in seen:
            raise TraceError(f"{path}: no '{name}' section")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise TraceError(f"{path}: power groups {', '.join(missing)} not found")

    cells = [sum(groups[group][index] for group in GROUPS if group != "Macro") for index in range(3)]
    summed = [sum(power[index] for power in instances.values()) for index in range(3)]
    if abs(sum(cells) - sum(summed)) > SUM_TOLERANCE * sum(cells):
        raise TraceError(f"{path}: the instances add up to {sum(summed):.6e} W, the design's cells to {sum(cells):.6e} W")
    return {"groups": groups, "cells": cells, "instances": instances}


# ============================================================================
# Layouts, parasitics and activity
# ============================================================================

def read_def(path):
    """Masters of the components, and the connections and wire segments of
    every net."""
    masters = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if text.startswith("- "):
                entry = [text]
            else:
                entry.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(entry)
            fields = joined.split()
            if section == "components":
                masters[plain(fields[1])] = fields[2]
            else:
                head, _, routing = joined.partition("+ ROUTED")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])
                segments = sorted(part.strip(" ;") for part in routing.split(" NEW ")) if routing else []
                nets[plain(fields[1])] = {"pins": [(plain(inst), pin) for inst, pin in pins], "segments": segments}
    if not masters or not nets:
        raise TraceError(f"{path}: no components or no nets")
    return masters, nets


def read_directions(paths):
    """Direction of every pin of every LEF macro."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    if not directions:
        raise TraceError(f"no pin directions in {', '.join(paths)}")
    return directions


def read_spef(path):
    """Total capacitance of every net, its capacitance to ground and its
    coupling to each other net, in pF."""
    names = {}
    nets = {}
    owners = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("*D_NET "):
                net = {"total": float(fields[2]), "ground": 0.0, "coupling": []}
                nets[plain(names.get(fields[1], fields[1]))] = net
                section = None
            elif net is None:
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
            elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            elif section == "*CONN" and len(fields) >= 2:
                owners[fields[1]] = net
            elif section == "*CAP" and len(fields) == 3:
                net["ground"] += float(fields[2])
                owners[fields[1]] = net
            elif section == "*CAP" and len(fields) == 4:
                net["coupling"].append((fields[2], float(fields[3])))
    if not nets:
        raise TraceError(f"{path}: no nets")

    # Each coupling node belongs to the net whose section lists it
    by_identity = {id(data): name for name, data in nets.items()}
    for name, data in nets.items():
        partners = {}
        for node, value in data["coupling"]:
            if node not in owners:
                raise TraceError(f"{path}: the coupling node {node} of {name} belongs to no net")
            partner = by_identity[id(owners[node])]
            partners[partner] = partners.get(partner, 0.0) + value
        data["coupling"] = partners
    return nets


def read_saif(path, scopes):
    """Toggle counts of the nets of each instance scope named, and the
    duration of the activity in ps."""
    duration = None
    counts = {scope: {} for scope in scopes}
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(DURATION "):
                duration = float(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
            elif text == "(SAIFILE":
                stack.append("")
            elif text in ("(NET", "(PORT"):
                stack.append(None)
            elif text == ")":
                if not stack:
                    raise TraceError(f"{path}: a parenthesis closes nothing")
                stack.pop()
            elif stack and stack[-1] is None:
                match = re.match(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)$", text)
                if not match:
                    raise TraceError(f"{path}: cannot read '{text}'")
                scope = "/".join(name for name in stack[:-1] if name)
                if scope in counts:
                    counts[scope][plain(match.group(1))] = int(match.group(2))
    if not duration:
        raise TraceError(f"{path}: no duration")
    for scope, nets in counts.items():
        if not nets:
            raise TraceError(f"{path}: no nets in {scope}")
    return duration, counts


# ============================================================================
# Trace
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="power folder of the earlier layout")
    parser.add_argument("stage", help="power folder of the later layout")
    parser.add_argument("--top-defs", nargs=2, required=True, metavar=("REFERENCE", "STAGE"))
    parser.add_argument("--tile-defs", nargs=2, required=True, metavar=("REFERENCE", "STAGE"))
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files with the cells' pin directions")
    parser.add_argument("--workload", default="full")
    parser.add_argument("--scope", default="power_top/u_tb/dut")
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--nets", type=int, default=12, help="rows of the net table")
    args = parser.parse_args()

    try:
        trace(args)
    except TraceError as error:
        print(f"POWER ERROR {error}")
        return 1
    return 0


def trace(args):
    reference = read_power(f"{args.reference}/{args.workload}.power.rpt")
    stage = read_power(f"{args.stage}/{args.workload}.power.rpt")
    directions = read_directions(args.lefs)

    # Nets of each level: rerouted (same pins, other wires), new, and start
    # nets with the same wires
    levels = {}
    for level, (old_def, new_def) in (("top", args.top_defs), ("tile", args.tile_defs)):
        old_masters, old_nets = read_def(old_def)
        new_masters, new_nets = read_def(new_def)
        rerouted = sorted(name for name in old_nets if name in new_nets
                          and old_nets[name]["segments"] != new_nets[name]["segments"])
        reconnected = [name for name in old_nets if name in new_nets and old_nets[name]["pins"] != new_nets[name]["pins"]]
        if reconnected:
            raise TraceError(f"{new_def}: {len(reconnected)} start nets have other pins, first {reconnected[0]}")
        folder = "conv_top" if level == "top" else "conv_tile"
        levels[level] = {
            "masters": new_masters, "nets": new_nets, "rerouted": rerouted,
            "new": {name for name in new_nets if name not in old_nets},
            "before": read_spef(f"{args.reference}/{folder}.spef"),
            "after": read_spef(f"{args.stage}/{folder}.spef"),
        }

    tiles = sorted({name.split("/", 1)[0] for name in stage["instances"] if name.startswith(TILE_PREFIX) and "/" in name})
    if not tiles:
        raise TraceError(f"{args.stage}: no tile instances in the power report")
    scopes = [args.scope] + [f"{args.scope}/{tile}" for tile in tiles]
    duration_ps, toggles = read_saif(f"{args.stage}/{args.workload}.saif", scopes)
    reference_duration, reference_toggles = read_saif(f"{args.reference}/{args.workload}.saif", scopes)
    if reference_duration != duration_ps:
        raise TraceError(f"the activity windows differ, {reference_duration:.0f} and {duration_ps:.0f} ps")

    # ------------------------------------------------------------------------
    # Nets whose capacitance moved, and the power that it explains
    # ------------------------------------------------------------------------
    rows = []
    for level, data in levels.items():
        for name, net in data["nets"].items():
            if name in data["new"]:
                continue
            if name not in data["before"] or name not in data["after"]:
                if name in data["rerouted"]:
                    raise TraceError(f"the rerouted {level} net {name} is in only one SPEF")
                continue
            before = data["before"][name]
            after = data["after"][name]
            change = after["total"] - before["total"]
            if name not in data["rerouted"] and abs(change) < CAPACITANCE_FLOOR:
                continue

            # The change split into ground, coupling to the level's new nets
            # (tie nets, which never switch) and coupling to start nets
            split = {"ground": after["ground"] - before["ground"], "new": 0.0, "start": 0.0}
            for partner in set(before["coupling"]) | set(after["coupling"]):
                value = after["coupling"].get(partner, 0.0) - before["coupling"].get(partner, 0.0)
                split["new" if partner in data["new"] else "start"] += value
            instances = [""] if level == "top" else [tile + "/" for tile in tiles]
            for prefix in instances:
                scope = args.scope if level == "top" else f"{args.scope}/{prefix.rstrip('/')}"
                if name not in toggles[scope]:
                    if name in data["rerouted"]:
                        raise TraceError(f"the rerouted {level} net {name} has no activity in {scope}")
                    continue
                if toggles[scope][name] != reference_toggles[scope].get(name):
                    raise TraceError(f"{scope}/{name} toggles {reference_toggles[scope].get(name)} times before, "
                                     f"{toggles[scope][name]} after")
                drivers = [prefix + inst for inst, pin in net["pins"]
                           if directions.get((data["masters"].get(inst), pin)) == "OUTPUT"]
                # Switching power as the timer takes it: half of C V^2 for each toggle
                estimate = 0.5 * change * 1e-12 * args.voltage ** 2 * toggles[scope][name] / (duration_ps * 1e-12)
                rows.append({"level": level, "net": prefix + name, "rerouted": name in data["rerouted"],
                             "before": before["total"], "after": after["total"], "change": change,
                             "split": {part: value / change if change else 0.0 for part, value in split.items()},
                             "toggles": toggles[scope][name], "estimate": estimate, "drivers": drivers})

    # ------------------------------------------------------------------------
    # Instance groups
    # ------------------------------------------------------------------------
    # Each instance falls in the first group that holds it. Switching power
    # is the driver's, so the loads of changed nets stay with the other
    # cells, where their internal power shows the changed slews.
    order = ("added cells", "removed cells", "drivers of rerouted nets", "drivers of changed nets, same wires",
             "all other cells")
    member = {}
    for name in stage["instances"]:
        if name not in reference["instances"]:
            member[name] = order[0]
    for rerouted, group in ((True, order[2]), (False, order[3])):
        for row in rows:
            if row["rerouted"] == rerouted:
                for inst in row["drivers"]:
                    member.setdefault(inst, group)
    for name in reference["instances"]:
        if name not in stage["instances"]:
            member[name] = order[1]

    sums = {group: [0.0, 0.0, 0.0, 0] for group in order}
    for name in set(stage["instances"]) | set(reference["instances"]):
        after = stage["instances"].get(name, [0.0, 0.0, 0.0])
        before = reference["instances"].get(name, [0.0, 0.0, 0.0])
        group = sums[member.get(name, order[-1])]
        for index in range(3):
            group[index] += after[index] - before[index]
        group[3] += 1

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------
    total = [stage["cells"][index] - reference["cells"][index] for index in range(3)]
    print(f"Workload {args.workload}, {args.reference} to {args.stage}, {args.voltage:.2f} V, "
          f"window {duration_ps * 1e-6:.3f} us")
    print()
    rerouted = [row for row in rows if row["rerouted"]]
    others = [row for row in rows if not row["rerouted"]]
    print(f"{'Nets':<24}{'Count':>7}{'Change fF':>11}{'Ground':>9}{'To new':>9}{'To start':>10}"
          f"{'Estimate uW':>13}{'Ground':>9}{'To new':>9}{'To start':>10}")
    for label, selection in (("rerouted, top", [row for row in rerouted if row["level"] == "top"]),
                             ("rerouted, tiles", [row for row in rerouted if row["level"] == "tile"]),
                             ("same wires, top", [row for row in others if row["level"] == "top"]),
                             ("same wires, tiles", [row for row in others if row["level"] == "tile"]),
                             ("all changed", rows)):
        line = f"{label:<24}{len(selection):>7}{sum(row['change'] for row in selection) * 1e3:>11.3f}"
        for part, width in (("ground", 9), ("new", 9), ("start", 10)):
            line += f"{sum(row['change'] * row['split'][part] for row in selection) * 1e3:>{width}.3f}"
        line += f"{sum(row['estimate'] for row in selection) * 1e6:>13.3f}"
        for part, width in (("ground", 9), ("new", 9), ("start", 10)):
            line += f"{sum(row['estimate'] * row['split'][part] for row in selection) * 1e6:>{width}.3f}"
        print(line)
    for level, data in levels.items():
        print(f"{'new, ' + level:<24}{len(data['new']):>7}")
    print("Tile nets count once for each tile instance. The estimate is half of the change times V^2 for each")
    print("toggle, split as the capacitance is: to ground, coupling to new nets and coupling to start nets.")
    print()

    print(f"{'Instances':<38}{'Count':>7}{'Internal uW':>12}{'Switching uW':>14}{'Leakage uW':>12}{'Total uW':>10}")
    for group in order:
        internal, switching, leakage, count = sums[group]
        print(f"{group:<38}{count:>7}{internal * 1e6:>12.3f}{switching * 1e6:>14.3f}{leakage * 1e6:>12.3f}"
              f"{(internal + switching + leakage) * 1e6:>10.3f}")
    summed = [sum(sums[group][index] for group in order) for index in range(3)]
    print(f"{'all instances':<38}{sum(sums[group][3] for group in order):>7}{summed[0] * 1e6:>12.3f}"
          f"{summed[1] * 1e6:>14.3f}{summed[2] * 1e6:>12.3f}{sum(summed) * 1e6:>10.3f}")
    print(f"{'design, standard-cell groups':<38}{'':>7}{total[0] * 1e6:>12.3f}{total[1] * 1e6:>14.3f}"
          f"{total[2] * 1e6:>12.3f}{sum(total) * 1e6:>10.3f}")
    print()

    print(f"{'Rerouted net, most power first':<58}{'Before fF':>10}{'After fF':>10}{'Toggles':>9}{'Estimate uW':>13}")
    for row in sorted(rerouted, key=lambda row: -abs(row["estimate"]))[:args.nets]:
        print(f"{row['net'][:57]:<58}{row['before'] * 1e3:>10.3f}{row['after'] * 1e3:>10.3f}{row['toggles']:>9}"
              f"{row['estimate'] * 1e6:>13.4f}")
    idle = [row for row in rerouted if row["toggles"] == 0]
    print(f"{len(idle)} of {len(rerouted)} rerouted nets do not toggle in the window.")


if __name__ == "__main__":
    sys.exit(main())
