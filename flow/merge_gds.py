# ----------------------------------------------------------------------------
# merge_gds.py  Final DEF streamed with the kit's cell layouts
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

definition, target = sys.argv[1:3]
platform = os.environ["FLOW_PLATFORM"]
top = os.environ["FLOW_TOP"]
extra_lefs = os.environ.get("FLOW_EXTRA_LEFS", "").split()

# ============================================================================
# DEF and LEF
# ============================================================================

# The LEF files are given with full paths, since the technology file would
# look for them beside the DEF and drop the vias with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.abspath(lef) for lef in extra_lefs]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: {definition} has no cell {top}")

# ============================================================================
# Cell layouts
# ============================================================================

# The cells made from LEF abstracts are emptied and filled from the kit's
# GDS. Via cells keep what the DEF gave them.
vias = set()
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA") or "_VIA" in cell.name or cell.name.startswith("via"):
        vias.add(cell.name)
        continue
    cell.clear()

layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name in vias:
        continue
    if cell.is_empty() and cell.is_top() is False:
        empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

if len(vias) == 0:
    sys.exit("merge_gds: the DEF gave no vias")

# Anything that became a top cell besides the design is an unused library cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(target)
print(f"merge_gds: {target} with {layout.cells()} cells, {len(vias)} of them vias")
