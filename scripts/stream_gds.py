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

# Fill the frames from the kit's cell layouts
layout.read(cells)
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used if layout.cell(name).is_empty())
if missing:
    print(f"flow: cells without a layout: {' '.join(missing)}")
    sys.exit(1)

# Drop the kit's cells that the design does not place
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.name not in used]
layout.delete_cells(unused)

layout.write(gds)
print(f"flow: wrote {gds}, {len(used)} cells under {top.name}")
