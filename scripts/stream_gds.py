# Stream a routed DEF to GDS

import os
import sys

import pya

# Read the DEF with the kit's technology and absolute paths, leaving each cell as an empty frame
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"flow: read {def_file}, top cell {top.name}")

# Fill the frames from the cell and macro layouts. A cell that an earlier file already drew is kept, so the
# standard cells inside a block's GDS do not add their shapes a second time.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts.split():
    layout.read(path, merge)
    print(f"flow: merged {path}")

# Stop on a cell that the DEF places but no file draws. Cells further down are the macros' own, and the
# SRAM's GDS holds empty placeholder cells that are left as they are.
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if layout.cell(name).is_empty())
if missing:
    print(f"flow: cells without a layout: {' '.join(missing)}")
    sys.exit(1)

# Drop the library cells that the design does not use
used = {layout.cell(index).name for index in top.called_cells()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.name not in used]
layout.delete_cells(unused)

layout.write(gds)
print(f"flow: wrote {gds}, {len(placed)} cells placed under {top.name}, {len(used)} in all")
