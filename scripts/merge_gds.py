# GDS merge

import os
import re
import sys

import pya

# Read the layout with the kit's layer map and the given LEF views
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
layer_map = options.lefdef_config.map_file
if layer_map and not os.path.isabs(layer_map):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), layer_map)
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(routed, options)
top = layout.cell(design)
print(f"Read {design} with {top.child_instances()} instances")

# Empty the views of the cells, keeping the DEF's own vias and fill
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# Read each GDS over the empty views. A partition's GDS holds the kit's cells
# and SRAMs again, and a cell read twice must replace, not add to, the first
# copy, or every shape and subcell of it would be doubled.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    print(f"Reading {path}")
    layout.read(path, replace)

# Keep the top cell's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

may_be_empty = re.compile(empty) if "empty" in globals() and empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and may_be_empty and may_be_empty.fullmatch(cell.name):
        continue
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out)
print(f"Wrote {out}: {merged.cells()} cells")
