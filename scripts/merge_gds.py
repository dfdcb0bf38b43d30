import os
import re
import sys

import pya

# INPUTS
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# LAYOUT FROM THE DEF
# The platform's technology gives the layer map; the LEFs are named here with full paths, because the technology's
# own paths count from the DEF's folder and would lose the vias.
technology = pya.Technology()
technology.load(os.environ["GDS_LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS FROM THE KIT
# The DEF's cells hold only their LEF views: empty them, then take their layout from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for cell_file in cell_files:
    layout.read(cell_file)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not allow_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    print(f"merge: no layout for {len(missing)} cells, such as {' '.join(sorted(missing)[:5])}")
    sys.exit(1)

# Cells that the kit's libraries bring but the design doesn't use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])

layout.write(out_file)
print(f"merge: wrote {out_file} with {len(used) - 1} cells")
