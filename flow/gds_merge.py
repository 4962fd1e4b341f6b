# ==========================================================================
# gds_merge.py : final DEF and cell layouts into one GDS
# ==========================================================================

import re
import sys

import pya

# Variables come from the command line: tech, lefs, def_file, top, cells,
# allow_empty and out.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, so the
# full list is given here, or the vias of a DEF from elsewhere are lost.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from LEF are outlines only; the kit's GDS replaces them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cells.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out)
print(f"wrote {out}")
