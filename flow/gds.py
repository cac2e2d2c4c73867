import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="")
parser.add_argument("--top", required=True)
parser.add_argument("output")
arguments = parser.parse_args()

# read the routed design
# The technology file gives the layer map, but its LEF list counts from the folder of the DEF, so every LEF
# is named here with its full path to keep the vias.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
masters = set()
for path in arguments.lef:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
placed = {layout.cell(index).name for index in top.called_cells()} & masters

# cell layouts
# Each cell that the DEF places takes its drawing from the first GDS file that holds it. The same cell in a
# later file, such as the kit cells inside a partition, stays out of the merge.
filled = set()
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

# cells without a layout
# Macros whose views have no GDS are written as empty cells, which sign-off takes for black boxes by their LEF.
missing = []
for name in sorted(placed - filled):
    if arguments.empty and re.fullmatch(arguments.empty, name):
        layout.cell(name).clear()
    else:
        missing.append(name)
if missing:
    raise SystemExit(f"no layout for {', '.join(missing)}")

layout.write(arguments.output)
print(f"wrote {arguments.output}: {len(filled)} cell layouts, {len(placed - filled)} empty cells")
