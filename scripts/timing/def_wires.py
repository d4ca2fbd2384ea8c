#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_wires.py  DEF copy with some nets' wires from another DEF
# ----------------------------------------------------------------------------
"""Writes a copy of a routed DEF in which the nets named carry the wires
that another DEF of the same design gives them, so that the timing of one
net's rerouting can be taken apart from the rest of a change. Each net must
exist in both with the same pins: def_wires.py TARGET.def SOURCE.def
OUTPUT.def NET..."""

import sys


def net_entries(lines):
    """Index of the first and last line of every net of the NETS section."""
    entries = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        if not inside:
            inside = text.startswith("NETS ")
            continue
        if text.startswith("END NETS"):
            break
        if text.startswith("- "):
            start = index
        if start is not None and text.endswith(";"):
            entries[lines[start].split()[1]] = (start, index)
            start = None
    return entries


def pins(lines, span):
    text = " ".join(line.strip() for line in lines[span[0]:span[1] + 1])
    return text.split("+", 1)[0]


def main():
    if len(sys.argv) < 5:
        print("usage: def_wires.py TARGET.def SOURCE.def OUTPUT.def NET...")
        return 2
    target_path, source_path, output_path = sys.argv[1:4]
    names = sys.argv[4:]
    try:
        target = open(target_path).readlines()
        source = open(source_path).readlines()
    except OSError as error:
        print(f"WIRES ERROR {error.filename}: {error.strerror}")
        return 1
    target_nets = net_entries(target)
    source_nets = net_entries(source)

    replacements = {}
    for name in names:
        for path, nets in ((target_path, target_nets), (source_path, source_nets)):
            if name not in nets:
                print(f"WIRES ERROR {path} has no net {name}")
                return 1
        if pins(target, target_nets[name]) != pins(source, source_nets[name]):
            print(f"WIRES ERROR {name} has other pins in {source_path}")
            return 1
        start, end = source_nets[name]
        replacements[target_nets[name]] = source[start:end + 1]

    output = []
    index = 0
    for (start, end), lines in sorted(replacements.items()):
        output.extend(target[index:start])
        output.extend(lines)
        index = end + 1
    output.extend(target[index:])
    with open(output_path, "w") as handle:
        handle.writelines(output)
    print(f"wires: {output_path} with the wires of {len(names)} nets from {source_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
