# ----------------------------------------------------------------------------
# picture.py  Picture of a routed level with its spare clusters marked
# ----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds, spares, picture = sys.argv[1:4]
width = int(sys.argv[4])

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# ============================================================================
# Cluster marks
# ============================================================================

# Each cluster gets a box around its cells, grown by a margin that still
# shows at this scale
margin = 12.0
clusters = {}
with open(spares) as source:
    for line in source:
        if line.startswith("#"):
            continue
        fields = line.split()
        cluster, master = int(fields[1]), fields[2]
        x, y = float(fields[3]), float(fields[4])
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"picture: {gds} has no cell {master}")
        box = db.DBox(x, y, x + cell.dbbox().width(), y + cell.dbbox().height())
        clusters[cluster] = clusters.get(cluster, db.DBox()) + box
if not clusters:
    sys.exit(f"picture: {spares} lists no spare")

mark = layout.layer(1000, 0, "spare clusters")
for box in clusters.values():
    top.shapes(mark).insert(box.enlarged(margin, margin))

# Outlines of the tiles and SRAMs, which no cluster may cover
outline = layout.layer(1001, 0, "macro outlines")
macros = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name == "conv_tile" or name.startswith("RM_IHPSG13_"):
        top.shapes(outline).insert(instance.dbbox())
        macros += 1
if macros == 0:
    sys.exit(f"picture: {gds} places no tile or SRAM")

# ============================================================================
# Picture
# ============================================================================

# The signal metals are drawn dim under the marks
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
shown = {(10, 0), (30, 0), (50, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in shown
    properties.dither_pattern = 1
    properties.fill_color = 0x405060
    properties.frame_color = 0x405060
    view.set_layer_properties(iterator, properties)
    iterator.next()

marks = lay.LayerProperties()
marks.source = "1000/0@1"
marks.fill_color = 0xff3030
marks.frame_color = 0xffff00
marks.width = 2
marks.dither_pattern = 0
view.insert_layer(view.end_layers(), marks)

frames = lay.LayerProperties()
frames.source = "1001/0@1"
frames.fill_color = 0x000000
frames.frame_color = 0xe0e0e0
frames.width = 1
frames.dither_pattern = 1
view.insert_layer(view.end_layers(), frames)

view.zoom_fit()
box = top.dbbox()
view.save_image(picture, width, int(width * box.height() / box.width()))
print(f"picture: {len(clusters)} clusters and {macros} macro outlines in {picture}")
