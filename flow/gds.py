import os
import sys

import klayout.db as db

design_def, output = sys.argv[1:3]
top_name = os.environ["DESIGN_TOP"]

# LAYER MAP
# The platform's technology file gives the DEF layer map. Its LEF list is
# relative to the DEF's folder, so the LEFs are named here in full, as
# absolute paths: a relative one is also taken from the DEF's folder, and the
# SRAMs were then placed without their LEF (run signoff-1).
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(os.environ[name]) for name in ("TECH_LEF", "CELL_LEF", "SRAM_LEF")]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {design_def}")

# CELL LAYOUTS
# Every cell but the top and the vias comes from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in (os.environ["CELL_GDS"], os.environ["SRAM_GDS"]):
    layout.read(library)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

result.write(output)
print(f"gds: wrote {output} with {result.cells()} cells")
