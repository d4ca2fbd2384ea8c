# ----------------------------------------------------------------------------
# fill.py  Metal fill of the final layout
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

source, target, definition = sys.argv[1:4]
layers = sys.argv[4:]
top = os.environ["FLOW_TOP"]

layout = db.Layout()
layout.read(source)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"fill: {source} has no cell {top}")


def um(value):
    return int(round(value / layout.dbu))


# ============================================================================
# Fill rules
# ============================================================================

# Each layer's free area is filled with squares of the sizes listed, largest
# first, each size in the area that the larger ones left. The space to drawn
# metal is just over the kit's least (0.42 um), so that Metal2 and Metal3
# fill reach between the via pads. The wider gaps on Metal4 and Metal5 keep
# the tile under the global maximum of 60%, since its Metal5 stripes already
# take 31%. A Metal5 gap of 1.2 um left three 800 um windows over the top's
# SRAM spine under their minimum of 25%.
#
#   layer        number  space to drawn  squares (um)               gap between squares
METALS = [
    ("Metal1",    8,      0.45,           (5.0, 3.0, 2.0, 1.4, 1.0), 0.6),
    ("Metal2",    10,     0.45,           (5.0, 3.0, 2.0, 1.4, 1.0), 0.6),
    ("Metal3",    30,     0.45,           (5.0, 3.0, 2.0, 1.4, 1.0), 0.6),
    ("Metal4",    50,     0.45,           (4.0, 3.0, 2.0, 1.4, 1.0), 1.2),
    ("Metal5",    67,     0.45,           (4.0, 3.0, 2.0, 1.4, 1.0), 0.8),
    ("TopMetal1", 126,    3.00,           (10.0, 8.0, 5.0),          3.0),
    ("TopMetal2", 134,    3.00,           (10.0, 8.0, 5.0),          3.0),
]
FILL_DATATYPE   = 22
NOFILL_DATATYPE = 23
NO_METAL_FILL   = (160, 0)

# Fill stays this far inside the die and outside every macro, half the
# largest gap, so that fill on both sides of an edge keeps that gap.
EDGE_MARGIN = 1.5

# ============================================================================
# Die and macros
# ============================================================================

text = open(definition).read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
def_units = int(match.group(1))
match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if match is None:
    sys.exit(f"fill: no die area in {definition}")
die_box = db.DBox(*[int(value) / def_units for value in match.groups()])
die = db.Region(die_box.to_itype(layout.dbu))

# Every instance that is neither a kit cell nor a via is a macro or a
# hardened block, which carries its own layout and fill.
macros = db.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") or name.startswith("VIA") or "_VIA" in name or name.startswith("via"):
        continue
    macros.insert(instance.bbox())
macros.merge()

fill_area = die.sized(-um(EDGE_MARGIN)) - macros.sized(um(EDGE_MARGIN))

# ============================================================================
# Fill
# ============================================================================

blocked = db.Region(top_cell.begin_shapes_rec(layout.layer(*NO_METAL_FILL)))
scratch = layout.create_cell(f"{top}_FILL")
total = die.area()

unknown = set(layers) - {metal[0] for metal in METALS}
if unknown or not layers:
    sys.exit(f"fill: no fill rules for layers {sorted(unknown) or 'none given'}")

for name, number, space, squares, gap in METALS:
    if name not in layers:
        continue

    drawn = db.Region()
    for datatype in (0, 2, FILL_DATATYPE):
        drawn += db.Region(top_cell.begin_shapes_rec(layout.layer(number, datatype)))
    drawn.merge()

    keep_out = drawn.sized(um(space)) + blocked
    keep_out += db.Region(top_cell.begin_shapes_rec(layout.layer(number, NOFILL_DATATYPE)))
    free = fill_area - keep_out

    # Each free polygon gets its own origin, at one of its own vertices, so
    # the squares stay on the manufacturing grid. The free area less the
    # squares placed and their gap goes on to the next size. The fill
    # margin of the fill call alone left squares of two sizes 0.3 um apart.
    fill_layer = layout.layer(number, FILL_DATATYPE)
    fill = db.Region()
    for size in squares:
        square = layout.create_cell(f"{top}_FILL_{name}_{size:g}")
        square.shapes(fill_layer).insert(db.Box(0, 0, um(size), um(size)))
        index = square.cell_index()
        pitch = um(size + gap)
        scratch.fill_region(free, index, db.Box(0, 0, um(size), um(size)),
                            db.Vector(pitch, 0), db.Vector(0, pitch), None,
                            None, db.Vector(0, 0), None)
        scratch.flatten(True)
        placed = db.Region(scratch.shapes(fill_layer))
        scratch.clear()
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
        fill += placed
        free -= placed.sized(um(gap))

    # Free polygons that touch at one corner are filled apart, and their
    # squares can meet there. Squares closer than the gap are dropped.
    crowded = fill.space_check(um(gap)).polygons(1)
    dropped = fill.interacting(crowded).count()
    fill = fill.not_interacting(crowded)

    # The squares are plain shapes of the top cell, so that the layout keeps
    # exactly the cells of the database.
    top_cell.shapes(fill_layer).insert(fill)
    print(f"fill: {name:<9} {fill.count():7d} squares ({dropped} dropped), drawn {100 * drawn.area() / total:5.1f}%, "
          f"with fill {100 * (drawn.area() + fill.area()) / total:5.1f}%", flush=True)

scratch.delete()
if len(layout.top_cells()) != 1:
    sys.exit(f"fill: {len(layout.top_cells())} top cells after the fill")
layout.write(target)
print(f"fill: {target}")
