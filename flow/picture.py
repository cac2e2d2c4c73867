import argparse
import math
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("picture")
parser.add_argument("--width", type=int, required=True)
parser.add_argument("--macro-lefs", required=True)
parser.add_argument("--straps", nargs="+", required=True)
parser.add_argument("--mark", default="")
parser.add_argument("--taken", default="", help="a report whose words name the marked cells that a change took")
arguments = parser.parse_args()

OVERSAMPLING = 3
BIN = 2.16  # eight rows
STRAP_WIDTH = 0.1
BOUNDARY = (100, 0)
FILL_CELLS = r"FILLER.*|TAPCELL.*|DECAP.*"
VIA_CELLS = r"(?i)via.*"
DENSITY_STEPS = [0.1, 0.3, 0.5, 0.6, 0.7, 0.8]
OWN_SHADES = [0x3d2c0c, 0x5e4512, 0x836018, 0xa97b1e, 0xcf9824, 0xf2b830]
PARTITION_SHADES = [0x1f242b, 0x282e36, 0x313842, 0x3b434e, 0x454e5a, 0x505a67]


def bin_index(offset, count):
    return min(max(int(offset // BIN), 0), count - 1)


def bins(area, box, columns, rows):
    for column in range(bin_index(box.left - area.left, columns), bin_index(box.right - area.left, columns) + 1):
        for row in range(bin_index(box.bottom - area.bottom, rows), bin_index(box.top - area.bottom, rows) + 1):
            yield column, row


def bin_box(area, column, row):
    left, bottom = area.left + column * BIN, area.bottom + row * BIN
    return db.DBox(left, bottom, left + BIN, bottom + BIN) & area


def neighbourhood(grid):
    padded = numpy.pad(grid, 1)
    columns, rows = grid.shape
    return sum(padded[x:x + columns, y:y + rows] for x in range(3) for y in range(3))


layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
die = top.dbbox()
window = die.enlarged(2 * die.width() / arguments.width, 2 * die.width() / arguments.width)
scale = arguments.width / window.width()
height = round(window.height() * scale)

outline_layer = layout.layer(db.LayerInfo("outline"))
macro_layer = layout.layer(db.LayerInfo("macro"))
mark_layer = layout.layer(db.LayerInfo("mark"))
taken_layer = layout.layer(db.LayerInfo("taken"))
strap_layer = layout.layer(db.LayerInfo("strap"))
density_layers = [layout.layer(db.LayerInfo(f"density{step}")) for step in range(len(DENSITY_STEPS))]

# macro outlines
# Macros without a drawing are empty cells in the GDS, so their size is taken from the LEF of the same name.
outlines = {}
for cell in layout.each_cell():
    if cell.child_cells() or not cell.bbox().empty():
        continue
    lef = Path(arguments.macro_lefs) / f"{cell.name}.lef"
    if not lef.is_file():
        raise SystemExit(f"{cell.name} has no drawing and no {lef}")
    text = lef.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)", text, re.M)
    if size is None:
        raise SystemExit(f"no SIZE in {lef}")
    if origin and (float(origin[1]), float(origin[2])) != (0, 0):
        raise SystemExit(f"{lef} has its origin off the macro's corner")
    outlines[cell.cell_index()] = db.DBox(0, 0, float(size[1]), float(size[2]))
    cell.shapes(macro_layer).insert(outlines[cell.cell_index()])

# cell kinds
boundary = layout.find_layer(*BOUNDARY)
footprints = {}
for cell in layout.each_cell():
    if (cell.child_cells() or cell.bbox().empty() or cell.cell_index() in outlines
            or re.fullmatch(FILL_CELLS, cell.name) or re.fullmatch(VIA_CELLS, cell.name)):
        continue
    box = cell.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
    footprints[cell.cell_index()] = cell.dbbox() if box.empty() else box
blocks = [top] + [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).child_cells()]

strap_layers = [layout.find_layer(*map(int, text.split("/"))) for text in arguments.straps]
line = 0.1 / scale / OVERSAMPLING
marked = 0
straps = 0
taken = set()
if arguments.taken:
    taken = {word for word in Path(arguments.taken).read_text().split() if arguments.mark and re.match(arguments.mark, word)}
    if not taken:
        raise SystemExit(f"{arguments.taken} names no cell like {arguments.mark}")
found = set()
for block in blocks:
    area = block.dbbox()
    block.shapes(outline_layer).insert(area)

    # cell area by bin
    columns = math.ceil(area.width() / BIN)
    rows = math.ceil(area.height() / BIN)
    cover = numpy.zeros((columns, rows))
    space = numpy.outer(numpy.minimum(BIN, area.width() - BIN * numpy.arange(columns)),
                        numpy.minimum(BIN, area.height() - BIN * numpy.arange(rows)))
    logic = 0
    for instance in block.each_inst():
        index = instance.cell_index
        if index in outlines:
            box = outlines[index].transformed(instance.dcplx_trans)
            for column, row in bins(area, box, columns, rows):
                space[column, row] -= (bin_box(area, column, row) & box).area()
        if index not in footprints:
            continue
        logic += 1
        box = footprints[index].transformed(instance.dcplx_trans)
        for column, row in bins(area, box, columns, rows):
            cover[column, row] += (bin_box(area, column, row) & box).area()
        name = instance.property(1)
        if arguments.mark and name is not None and re.match(arguments.mark, str(name)):
            block.shapes(mark_layer).insert(box)
            marked += 1
            # A taken cell is drawn 2 um larger all round, since one cell is under a pixel wide.
            if str(name) in taken and block is top:
                block.shapes(taken_layer).insert(box.enlarged(2.0, 2.0))
                found.add(str(name))
    if logic == 0:
        raise SystemExit(f"no standard cells in {block.name}")

    # density shades
    # The density of a bin is averaged with its eight neighbours, and only bins that hold cells are shaded,
    # so that the average does not spill into the channels beside the macros.
    density = neighbourhood(cover) / numpy.maximum(neighbourhood(space), BIN * BIN / 100)
    steps = numpy.where(cover > 0, numpy.searchsorted(DENSITY_STEPS, density, side="right") - 1, -1)
    for step, index in enumerate(density_layers):
        region = db.Region()
        for column, row in zip(*numpy.nonzero(steps == step)):
            region.insert(bin_box(area, column, row).to_itype(layout.dbu))
        block.shapes(index).insert(region.merged())

    # strap centre lines
    # A line one subpixel wide comes out at a third of full strength after oversampling, so the cells and
    # macros beneath it stay visible.
    for index in strap_layers:
        if index is None:
            continue
        for shape in block.shapes(index).each():
            box = shape.dbbox()
            if min(box.width(), box.height()) < STRAP_WIDTH:
                continue
            centre = box.center()
            if box.height() > box.width():
                block.shapes(strap_layer).insert(db.DBox(centre.x - line, box.bottom, centre.x + line, box.top))
            else:
                block.shapes(strap_layer).insert(db.DBox(box.left, centre.y - line, box.right, centre.y + line))
            straps += 1

if arguments.mark and marked == 0:
    raise SystemExit(f"no cell named like {arguments.mark}")
if taken - found:
    raise SystemExit(f"{len(taken - found)} taken cells are not in the top, among them {sorted(taken - found)[:3]}")
if straps == 0:
    raise SystemExit(f"no straps on {' '.join(arguments.straps)}")

# view
view = lay.LayoutView()
view.set_config("background-color", "#101214")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(index, fill, frame=None, pattern=0, width=OVERSAMPLING, levels=None):
    properties = lay.LayerProperties()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = width
    if levels is not None:
        properties.set_lower_hier_level(levels[0], False)
        properties.set_upper_hier_level(levels[1], False)
    view.insert_layer(view.end_layers(), properties)


# layers, lowest first
show(outline_layer, 0x181c21, levels=(1, 2))
for step, index in enumerate(density_layers):
    show(index, PARTITION_SHADES[step], levels=(1, 2))
    show(index, OWN_SHADES[step], levels=(0, 1))
show(macro_layer, 0x2f6fc4, frame=0x9cc4ff)
show(mark_layer, 0xff4fc8)
show(taken_layer, 0x7dff6a, levels=(0, 1))
show(strap_layer, 0x58b4c4, width=1)
show(outline_layer, 0x7a7a7a, pattern=1, levels=(0, 1))
show(outline_layer, 0xf2f2f2, pattern=1, width=2 * OVERSAMPLING, levels=(1, 2))

view.max_hier()
view.save_image_with_options(arguments.picture, arguments.width, height, 1, OVERSAMPLING, 0, window, False)
