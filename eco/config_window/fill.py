# ----------------------------------------------------------------------------
# fill.py  Metal fill of the ECO's final layout
# ----------------------------------------------------------------------------

import ast
import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit("usage: fill.py MERGED.gds RELEASE.gds FINAL.def TARGET.gds")
merged_path, release_path, definition, target = sys.argv[1:5]
top = os.environ["FLOW_TOP"]

# ============================================================================
# Fill rules
# ============================================================================

# The rules are read from the flow's own fill script, so that the squares
# placed here follow the same table.
FLOW_FILL = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "fill.py"))
RULE_NAMES = ("METALS", "FILL_DATATYPE", "NOFILL_DATATYPE", "NO_METAL_FILL", "EDGE_MARGIN")

rules = {}
for node in ast.parse(open(FLOW_FILL).read(), FLOW_FILL).body:
    if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
        if node.targets[0].id in RULE_NAMES:
            rules[node.targets[0].id] = ast.literal_eval(node.value)
missing = [name for name in RULE_NAMES if name not in rules]
if missing:
    sys.exit(f"fill: {FLOW_FILL} sets no {', '.join(missing)}")

METALS = {metal[0]: metal[1:] for metal in rules["METALS"]}
FILL_DATATYPE = rules["FILL_DATATYPE"]
NOFILL_DATATYPE = rules["NOFILL_DATATYPE"]
NO_METAL_FILL = tuple(rules["NO_METAL_FILL"])
EDGE_MARGIN = rules["EDGE_MARGIN"]

# The ECO draws on these metals alone. Every other layer keeps release
# 1.4's fill square for square.
ECO_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")
unknown = [name for name in ECO_METALS if name not in METALS]
if unknown:
    sys.exit(f"fill: {FLOW_FILL} has no rules for {', '.join(unknown)}")

# ============================================================================
# Layouts
# ============================================================================


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"fill: missing {path}")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"fill: {path} has no cell {top}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill: {path} has {len(layout.top_cells())} top cells")
    return layout, cell


layout, top_cell = read(merged_path)
release, release_top = read(release_path)
if abs(layout.dbu - release.dbu) > 1e-12:
    sys.exit(f"fill: database units differ, {layout.dbu} in {merged_path} and {release.dbu} in {release_path}")

for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == FILL_DATATYPE and not top_cell.shapes(index).is_empty():
        sys.exit(f"fill: {merged_path} already holds fill on {info.layer}/{info.datatype} in {top}")


def um(value):
    return int(round(value / layout.dbu))


# Release 1.4's fill, the squares of its top cell on each fill layer
release_fill = {}
for index in release.layer_indexes():
    info = release.get_info(index)
    if info.datatype == FILL_DATATYPE and not release_top.shapes(index).is_empty():
        release_fill[info.layer] = release_top.shapes(index)
names = {number: name for name, (number, *_) in METALS.items()}

# ============================================================================
# Die and macros
# ============================================================================

# The fill area as the flow's fill takes it
text = open(definition).read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if match is None:
    sys.exit(f"fill: no units in {definition}")
def_units = int(match.group(1))
match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if match is None:
    sys.exit(f"fill: no die area in {definition}")
die_box = db.DBox(*[int(value) / def_units for value in match.groups()]).to_itype(layout.dbu)
die = db.Region(die_box)

macros = db.Region()
macro_cells = set()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") or name.startswith("VIA") or "_VIA" in name or name.startswith("via"):
        continue
    macros.insert(instance.bbox())
    macro_cells.add(instance.cell_index)
macros.merge()

fill_area = die.sized(-um(EDGE_MARGIN)) - macros.sized(um(EDGE_MARGIN))
outside = db.Region(die_box.enlarged(um(10), um(10))) - fill_area

# ============================================================================
# Squares that the new metal displaces
# ============================================================================

# Every square of release 1.4 that reaches into the keep-out of the new
# drawn metal is taken out. Only the area that those squares leave, less
# the gap to the squares kept, is filled again, with the flow's sizes.
blocked = db.Region(top_cell.begin_shapes_rec(layout.layer(*NO_METAL_FILL)))
scratch = layout.create_cell(f"{top}_FILL")
new_fill = {}

for name in ECO_METALS:
    number, space, squares, gap = METALS[name]
    if number not in release_fill:
        sys.exit(f"fill: {release_path} has no {name} fill in {top}")

    # The shapes of the macros and tiles are left out. They lie inside their
    # outlines, which the fill area keeps EDGE_MARGIN away, so they cannot
    # reach the fill while the space is no larger. The SRAMs alone hold 11
    # million Metal2 shapes, which took the merge 78 s.
    if space > EDGE_MARGIN:
        sys.exit(f"fill: the {name} space of {space} um exceeds the edge margin of {EDGE_MARGIN} um")
    drawn = db.Region()
    for datatype in (0, 2, FILL_DATATYPE):
        shapes = top_cell.begin_shapes_rec(layout.layer(number, datatype))
        shapes.unselect_cells(sorted(macro_cells))
        drawn += db.Region(shapes)
    drawn.merge()

    keep_out = drawn.sized(um(space)) + blocked + outside
    keep_out += db.Region(top_cell.begin_shapes_rec(layout.layer(number, NOFILL_DATATYPE)))

    # Each square is judged alone, never merged with a neighbour
    old = db.Region(release_fill[number])
    old.merged_semantics = False
    removed = old.overlapping(keep_out)
    kept = old.not_overlapping(keep_out)

    near = removed.sized(um(gap))
    refill = near - keep_out - kept.interacting(near.sized(um(gap))).sized(um(gap))

    fill_layer = layout.layer(number, FILL_DATATYPE)
    added = db.Region()
    for size in squares:
        square = layout.create_cell(f"{top}_FILL_{name}_{size:g}")
        square.shapes(fill_layer).insert(db.Box(0, 0, um(size), um(size)))
        index = square.cell_index()
        pitch = um(size + gap)
        scratch.fill_region(refill, index, db.Box(0, 0, um(size), um(size)),
                            db.Vector(pitch, 0), db.Vector(0, pitch), None,
                            None, db.Vector(0, 0), None)
        scratch.flatten(True)
        placed = db.Region(scratch.shapes(fill_layer))
        scratch.clear()
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
        added += placed
        refill -= placed.sized(um(gap))

    # New squares closer than the gap to a kept or another new square are
    # dropped, as in the flow's fill
    neighbours = kept.interacting(added.sized(um(gap)))
    crowded = (added + neighbours).space_check(um(gap)).polygons(1)
    dropped = added.interacting(crowded).count()
    added = added.not_interacting(crowded)

    new_fill[number] = kept + added
    change = (added.area() - removed.area()) * layout.dbu * layout.dbu
    print(f"fill: {name:<9} {removed.count():6d} squares removed, {added.count():6d} added ({dropped} dropped), "
          f"{kept.count():7d} kept, fill area {change:+.2f} um2", flush=True)

scratch.delete()

# ============================================================================
# Fill of every layer
# ============================================================================

for number in sorted(release_fill):
    fill_layer = layout.layer(number, FILL_DATATYPE)
    if number in new_fill:
        top_cell.shapes(fill_layer).insert(new_fill[number])
        continue
    top_cell.shapes(fill_layer).insert(release_fill[number])
    print(f"fill: {names.get(number, f'{number}/{FILL_DATATYPE}'):<9} {release_fill[number].size():6d} squares "
          f"copied from {release_path}", flush=True)

if len(layout.top_cells()) != 1:
    sys.exit(f"fill: {len(layout.top_cells())} top cells after the fill")

# Written without time stamps, so that the same inputs give the same file
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"fill: {target}")
