# GDS merge

import re
import sys

import pya

# def_path, gds_path, tech_path, lef_paths, cell_gds_paths and allow_empty come from -rd
print(f"merge: {def_path} into {gds_path}")

technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_paths.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Read the cells as empty placeholders that the cell layouts fill by name
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
for path in cell_gds_paths.split():
    print(f"merge: cells from {path}")
    layout.read(path)

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Stop on any used cell without a layout, but the macros that have none
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
for name in empty:
    print(f"merge: {name} has no layout")
if missing:
    print(f"merge: {len(missing)} cells have no layout: {' '.join(missing[:10])}")
    sys.exit(1)

layout.write(gds_path)
print(f"merge: wrote {gds_path}, {layout.cells()} cells")
