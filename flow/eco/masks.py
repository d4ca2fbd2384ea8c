#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# masks.py  Layer by layer comparison of two final layouts
# ----------------------------------------------------------------------------
"""Compares the ECO's final GDS with release 1.4's, every layer flattened.
Run with $PYTHON_EXE, which has the klayout module:
masks.py NEW.gds RELEASE.gds TOP [--threads N]. Exits 1 when a held layer
differs or the comparison cannot be made."""

import argparse
import collections
import concurrent.futures
from concurrent.futures.process import BrokenProcessPool
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ============================================================================
# Layers
# ============================================================================

# A metal-only ECO may change these layers, in these purposes. Every other
# layer and purpose that either layout holds must be equal in both.
CHANGED_LAYERS   = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")
CHANGED_PURPOSES = ("drawing", "pin", "filler", "label", "text")


class CheckError(Exception):
    pass


# The kit's layer table gives the name of every layer and purpose
def kit_layers():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        table = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer table {path}: {error}")
    names = {}
    for entry in table.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        name = (entry.findtext("name") or "").strip()
        if "/" in source and name:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    if not names:
        raise CheckError(f"{path} names no layer")
    return names


def may_change(name):
    layer, _, purpose = name.partition(".")
    return layer in CHANGED_LAYERS and purpose in CHANGED_PURPOSES


# ============================================================================
# Layouts
# ============================================================================

def read(path, top_name):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise CheckError(f"{path} has the top cells {', '.join(tops)}, not {top_name} alone")
    return layout, top


# Flat counts of shapes and texts on every layer, from the number of times
# each cell is placed
def flat_counts(layout, top):
    placed = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placed[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] += placed[index] * instance.size()

    shapes = collections.Counter()
    texts = collections.Counter()
    faults = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell_index, times in placed.items():
            container = layout.cell(cell_index).shapes(index)
            if container.is_empty():
                continue
            text_count = sum(1 for _ in container.each(db.Shapes.STexts))
            shapes[key] += times * (container.size() - text_count)
            texts[key] += times * text_count

            # A path of no width has no area and would pass any comparison
            for shape in container.each(db.Shapes.SPaths):
                if shape.path_width <= 0:
                    faults.append(f"a path of no width on {key[0]}/{key[1]} in {layout.cell(cell_index).name}")
                    break
    return shapes, texts, faults


# ============================================================================
# Comparison, one layer a task
# ============================================================================

worker = {}


def start_worker(new_path, release_path, top_name):
    worker["layouts"] = [read(path, top_name) for path in (new_path, release_path)]
    worker["store"] = db.DeepShapeStore()
    worker["store"].threads = 1


def layer_region(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), worker["store"])


def compare_shapes(key):
    (new, new_top), (release, release_top) = worker["layouts"]
    start = time.time()
    new_region = layer_region(new, new_top, key)
    release_region = layer_region(release, release_top, key)
    difference = new_region ^ release_region
    result = {"key": key, "kind": "shapes", "empty": difference.is_empty()}
    # The added part is the difference within the new layout, which lies in
    # the same store layout as the difference. Booleans across the two
    # layouts took up to 20 s a layer.
    if not result["empty"]:
        scale = new.dbu * new.dbu
        box = difference.bbox().to_dtype(new.dbu)
        area = difference.area() * scale
        added = (difference & new_region).area() * scale
        result.update({"area": area, "polygons": difference.count(), "added": added, "removed": area - added,
                       "box": (box.left, box.bottom, box.right, box.top)})
    result["seconds"] = time.time() - start
    return result


def layer_texts(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Texts()
    return db.Texts(top.begin_shapes_rec(index), worker["store"])


# Each text becomes a square of two database units that carries its string,
# and the squares are compared with their strings, so that a text moved by
# one unit or renamed in place is found.
def compare_texts(key):
    (new, new_top), (release, release_top) = worker["layouts"]
    start = time.time()
    new_marks = layer_texts(new, new_top, key).polygons(1, "text")
    release_marks = layer_texts(release, release_top, key).polygons(1, "text")
    constraint = db.Region.SamePropertiesConstraint
    changed = new_marks.not_(release_marks, constraint) + release_marks.not_(new_marks, constraint)
    examples = []
    for polygon in changed.each():
        center = polygon.bbox().center().to_dtype(new.dbu)
        examples.append(f"'{polygon.properties().get('text')}' at ({center.x:.3f}, {center.y:.3f})")
        if len(examples) == 3:
            break
    return {"key": key, "kind": "texts", "changed": changed.count(), "examples": examples,
            "seconds": time.time() - start}


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="the ECO's final GDS")
    parser.add_argument("release", help="release 1.4's final GDS")
    parser.add_argument("top", help="top cell of both")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    try:
        names = kit_layers()
        (new, new_top), (release, release_top) = [read(path, args.top) for path in (args.new, args.release)]
        if abs(new.dbu - release.dbu) > 1e-12:
            raise CheckError(f"the database units differ, {new.dbu} and {release.dbu} um")
        new_shapes, new_texts, new_faults = flat_counts(new, new_top)
        release_shapes, release_texts, release_faults = flat_counts(release, release_top)
        faults = new_faults + release_faults
        if faults:
            raise CheckError(f"{faults[0]}" + (f", and {len(faults) - 1} more" if len(faults) > 1 else ""))

        keys = sorted(key for key in set(new_shapes) | set(new_texts) | set(release_shapes) | set(release_texts)
                      if new_shapes[key] + new_texts[key] + release_shapes[key] + release_texts[key] > 0)
        unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
        if unknown:
            raise CheckError(f"layers that the kit does not name: {', '.join(unknown)}")

        # The largest layers go first, so that no process is left with one
        # at the end
        tasks = [(release_shapes[key] + new_shapes[key], compare_shapes, key)
                 for key in keys if release_shapes[key] + new_shapes[key] > 0]
        tasks += [(release_texts[key] + new_texts[key], compare_texts, key)
                  for key in keys if release_texts[key] + new_texts[key] > 0]
        tasks.sort(key=lambda task: -task[0])
        results = {}
        with concurrent.futures.ProcessPoolExecutor(max_workers=args.threads, initializer=start_worker,
                                                    initargs=(args.new, args.release, args.top)) as pool:
            futures = [pool.submit(function, key) for _, function, key in tasks]
            for future, (_, function, key) in zip(futures, tasks):
                try:
                    result = future.result()
                except (RuntimeError, CheckError) as error:
                    raise CheckError(f"the comparison of {key[0]}/{key[1]} ({function.__name__}) stopped: {error}")
                results[(result["key"], result["kind"])] = result
    except CheckError as error:
        print(f"MASKS ERROR {args.top}: {error}")
        return 1
    except BrokenProcessPool as error:
        print(f"MASKS ERROR {args.top}: a comparison process stopped: {error}")
        return 1

    print(f"{'new':<10} {args.new}")
    print(f"{'release':<10} {args.release}")
    print(f"{'top':<10} {args.top}, {new.dbu:g} um database unit")
    held = [key for key in keys if not may_change(names[key])]
    print(f"{'layers':<10} {len(keys)} in either layout, {len(held)} held, {len(keys) - len(held)} that the ECO "
          f"may change")
    print()
    print(f"{'Layer':<20} {'GDS':<7} {'Class':<7} {'Shapes, 1.4':>12} {'Shapes, new':>12} {'Texts, 1.4':>11} "
          f"{'Texts, new':>11} {'XOR (um2)':>12} {'XOR polygons':>12} {'Texts moved':>11}  Result")

    failures = []
    changes = []
    notes = []
    for key in keys:
        name = names[key]
        kind = "held" if key in held else "change"
        geometry = results.get((key, "shapes"))
        text = results.get((key, "texts"))
        differs = (geometry is not None and not geometry["empty"]) or (text is not None and text["changed"] > 0)
        area = f"{geometry['area']:.3f}" if geometry and not geometry["empty"] else "0"
        polygons = geometry["polygons"] if geometry and not geometry["empty"] else 0
        moved = text["changed"] if text else 0
        if not differs:
            verdict = "same"
        elif kind == "held":
            verdict = "FAIL"
        else:
            verdict = "changed"
        gds = f"{key[0]}/{key[1]}"
        print(f"{name:<20} {gds:<7} {kind:<7} {release_shapes[key]:>12} "
              f"{new_shapes[key]:>12} {release_texts[key]:>11} {new_texts[key]:>11} {area:>12} {polygons:>12} "
              f"{moved:>11}  {verdict}")

        where = []
        if geometry and not geometry["empty"]:
            x0, y0, x1, y1 = geometry["box"]
            where.append(f"{geometry['area']:.3f} um2 in {geometry['polygons']} polygons ({geometry['added']:.3f} "
                         f"added, {geometry['removed']:.3f} removed) within ({x0:.3f}, {y0:.3f}) to "
                         f"({x1:.3f}, {y1:.3f}) um")
        if text and text["changed"]:
            where.append(f"{text['changed']} texts differ, such as {', '.join(text['examples'])}")
        if differs and kind == "held":
            failures.append(f"held layer {name} ({gds}) differs: {'; '.join(where)}")
        elif differs:
            changes.append(f"{name} ({gds}): {'; '.join(where)}")
        if kind == "held" and not differs and release_shapes[key] != new_shapes[key]:
            notes.append(f"{name} ({gds}) is the same area in {new_shapes[key]} shapes, "
                         f"against {release_shapes[key]} at release 1.4")

    print()
    for item in notes:
        print(f"MASKS NOTE {args.top}: {item}")
    for item in changes:
        print(f"MASKS CHANGED {args.top}: {item}")
    for item in failures:
        print(f"MASKS FAIL {args.top}: {item}")
    slowest = max(results.values(), key=lambda result: result["seconds"])
    print(f"MASKS TIME {args.top}: {time.time() - start:.0f} s on {args.threads} processes, the longest layer "
          f"{names[slowest['key']]} ({slowest['kind']}) {slowest['seconds']:.0f} s")
    if failures:
        print(f"MASKS FAIL {args.top}: {len(failures)} held layer(s) differ")
        return 1
    print(f"MASKS PASS {args.top}: {len(held)} held layers equal, {len(changes)} of {len(keys) - len(held)} "
          f"other layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
