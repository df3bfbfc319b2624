# usage: klayout -zz -r flow/gds.py -rd def_file=DEF -rd out=GDS
# environment: PLATFORM_DIR, TECH_LEF, CELL_LEF, MACRO_LEFS, KIT_GDS

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["KIT_GDS"].split()

# The technology's LEF list is relative to the DEF's folder, which would drop
# every via of a DEF read from elsewhere, so the LEFs are given by full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name

# the cells' abstracts give way to their layouts
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# Every cell that the DEF places needs a layout. Cells deeper down come
# from the kit's own files, some of which are empty there.
errors = 0
for index in top.each_child_cell():
    cell = final.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
for cell in final.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

final.write(out)
print(f"{out}: {final.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
