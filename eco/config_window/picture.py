# ----------------------------------------------------------------------------
# picture.py  The ECO's new wires and used spares over the routed top
# ----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

final, start, changes, picture = sys.argv[1:5]
width = int(sys.argv[5])

layout = db.Layout()
layout.read(final)
top = layout.top_cell()
reference = db.Layout()
reference.read(start)
if reference.top_cell().name != top.name:
    sys.exit(f"picture: {start} holds {reference.top_cell().name}, not {top.name}")

# ============================================================================
# New wires and macro outlines
# ============================================================================

# The drawn Metal3 and Metal4 that the final layout has and the start has
# not, in the top cell alone, since the change is wired there
new = db.Region()
for number in (30, 50):
    after = db.Region(top.shapes(layout.layer(number, 0)))
    before = db.Region(reference.top_cell().shapes(reference.layer(number, 0)))
    new += after - before
if new.is_empty():
    sys.exit(f"picture: {final} has no new Metal3 or Metal4 wire")
wires = layout.layer(1000, 0, "new wires")
top.shapes(wires).insert(new)

used = set()
with open(changes) as source:
    for line in source:
        if line.startswith("#"):
            continue
        name = line.split()[0]
        if name.startswith("spare_"):
            used.add(name)
for instance in top.each_inst():
    if instance.cell.name == "conv_tile" or instance.cell.name.startswith("RM_IHPSG13_"):
        top.shapes(layout.layer(1002, 0, "macro outlines")).insert(instance.dbbox())

# ============================================================================
# Picture
# ============================================================================

# The signal metals are drawn dim under the new wires, over the part of the
# top that the change reaches
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
shown = {(10, 0), (30, 0), (50, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    properties.dither_pattern = 1
    properties.fill_color = 0x405060
    properties.frame_color = 0x405060
    view.set_layer_properties(iterator, properties)
    iterator.next()

for source, color, frame_width in (("1002/0@1", 0xe0e0e0, 1), ("1000/0@1", 0xff3030, 3)):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.width = frame_width
    properties.dither_pattern = 0 if source.startswith("1000") else 1
    view.insert_layer(view.end_layers(), properties)

area = new.bbox().to_dtype(layout.dbu).enlarged(60, 60)
view.zoom_box(area)
view.save_image(picture, width, int(width * area.height() / area.width()))
print(f"picture: {new.count()} new wire shapes on Metal3 and Metal4, {len(used)} spares used, in {picture}")
