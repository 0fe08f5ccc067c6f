# GDS of the routed DEF with the cells' layouts; run by KLayout with -rd tech_file, lefs, gds_files,
# def_file, top, out and allow_empty
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = list(lefdef.lef_files) + lefs.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"merge_gds: no cell {top} in {def_file}")
    sys.exit(1)

# Cells keep only the vias that the DEF reader made; the cells' own layout
# comes from their GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# A cell that is still empty has no layout of its own. Only the macros named
# by allow_empty may stay empty, since their views are abstracts.
allowed = re.compile(allow_empty) if allow_empty else None
faults = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"merge_gds: {cell.name} stays an empty abstract")
    else:
        print(f"merge_gds: {cell.name} has no layout")
        faults += 1
for cell in merged.top_cells():
    if cell.cell_index() != merged_top.cell_index():
        print(f"merge_gds: {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(1)

merged.write(out)
print(f"merge_gds: wrote {out} with {merged.cells()} cells")
