import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# the DEF with wires, vias and pins, its cells only as LEF outlines
options = db.LoadLayoutOptions()
options.lefdef_config.map_file = arguments.map
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

# the outlines give way to the kit's layouts of the same names, while the vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

# the top and what it places, nothing else of the kit's files
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(arguments.top).copy_tree(top)

# some of the SRAMs' own edge cells are empty in the kit, so only the placed cells are held to it
placed = [merged.cell(index) for index in merged.cell(arguments.top).each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
orphans = [cell.name for cell in merged.each_cell() if cell.name != arguments.top and cell.parent_cells() == 0]
for name in empty:
    print(f"gds: cell {name} has no layout")
for name in orphans:
    print(f"gds: cell {name} is placed nowhere")
if empty or orphans:
    sys.exit(1)

merged.write(arguments.out)
print(f"gds: wrote {arguments.out} with {merged.cells()} cells")
