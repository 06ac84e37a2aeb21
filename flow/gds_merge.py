# ============================================================================
# gds_merge.py : routed DEF merged with the cells' layouts
# ============================================================================

import os
import sys

import pya

# Arguments from klayout -rd
def_file = globals()["def_file"]
top_name = globals()["top"]
tech_file = globals()["tech"]
layer_map = globals()["layer_map"]
lef_files = globals()["lefs"].split()
cell_gds = globals()["cells"].split()
block_gds = globals().get("blocks", "").split()
out_file = globals()["out"]

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells keep only their names from the LEF; the layouts come from the GDS
placed = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        placed.append(cell.name)

for gds in cell_gds:
    layout.read(gds)

# A hardened block brings its own copies of the kit's cells, identical to
# those already read, so its file replaces cells instead of adding to them
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in block_gds:
    layout.read(gds, block_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for name in placed:
    if result.cell(name) is not None and result.cell(name).is_empty():
        print(f"gds_merge: cell {name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds_merge: cell {cell.name} is not placed")
        errors += 1

result.write(out_file)
print(f"gds_merge: wrote {out_file}, {result.cells()} cells")
sys.exit(1 if errors else 0)
