# GDS of the routed block, in KLayout with the platform's layer map
import re
import sys

import pya


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


lefs = lefs.split()
cell_gds = gds.split()

# The technology's DEF reader gives the layer map. Its LEF list counts from
# the DEF's folder, so it is replaced by absolute paths, or the vias are lost.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# Cells as drawn by the kit in place of their LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# A cell left empty has no layout of its own, which only the macros may lack
used = set(top.called_cells())
empty = [
    layout.cell(index).name
    for index in used
    if layout.cell(index).is_empty() and not re.fullmatch(allow_empty, layout.cell(index).name)
]
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# Only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# No timestamps, so that the same DEF always streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"wrote {out}: {len(used)} cells under {design}")
