#!/usr/bin/env python3
# ============================================================================
# layout_picture.py   layout and clock tree pictures of a GDS
# ============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--view", choices=("layout", "clock"), default="layout",
                    help="layout: macros, cell density, clock tree and grid; clock: the clock tree alone")
parser.add_argument("--clock", metavar="FILE", help="clock wires and cells from scripts/clock_geometry.tcl")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--macros", default="RM_*", help="macro cells, by name")
parser.add_argument("--cells", default="sg13g2_*", help="standard cells, by name")
parser.add_argument("--fill-cells", default="sg13g2_fill_*,sg13g2_decap_*",
                    help="fill cells left out of the cell density, by name")
parser.add_argument("--fill-datatype", type=int, default=22, help="the kit's datatype of metal fill")
parser.add_argument("--bin", type=float, default=20.0, help="side of the cell density squares in um")
args = parser.parse_args()

for path in (args.gds, args.clock):
    if path and not os.path.isfile(path):
        sys.exit(f"missing {path}")

source = db.Layout()
source.read(args.gds)
top = source.top_cell()
dbu = source.dbu


def matches(name, patterns):
    return any(fnmatch.fnmatch(name, pattern) for pattern in patterns.split(","))


# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
DENSITY_CLASSES = (0.2, 0.4, 0.6, 0.8)
layers = {name: picture.layer(index, 0) for index, name in enumerate(
    ["die", "macro", "density0", "density1", "density2", "density3", "density4",
     "TopMetal1", "TopMetal2", "leaf", "trunk", "branch", "clock_cell"], start=1)}

die = top.bbox()
canvas.shapes(layers["die"]).insert(die)

# Macros and standard cells, from the top cell's instances. Fill cells are
# passed over by name.
macro_count = 0
cell_area = {}
fill_count = 0
for instance in top.each_inst():
    name = instance.cell.name
    if matches(name, args.macros):
        canvas.shapes(layers["macro"]).insert(instance.bbox())
        macro_count += 1
    elif matches(name, args.fill_cells):
        fill_count += 1
    elif matches(name, args.cells):
        box = instance.bbox()
        square = (int((box.center().x - die.left) * dbu // args.bin), int((box.center().y - die.bottom) * dbu // args.bin))
        cell_area[square] = cell_area.get(square, 0.0) + box.width() * box.height() * dbu * dbu
if macro_count == 0 or not cell_area:
    sys.exit(f"no macro ({args.macros}) or no standard cell ({args.cells}) in {args.gds}")

# Cell density in classes of 20%; a square without cells stays empty
step = int(round(args.bin / dbu))
for (column, row), area in cell_area.items():
    density = area / (args.bin * args.bin)
    level = sum(density >= bound for bound in DENSITY_CLASSES)
    left = die.left + column * step
    bottom = die.bottom + row * step
    canvas.shapes(layers[f"density{level}"]).insert(db.Box(left, bottom, left + step, bottom + step))

# Power grid: the drawing datatype of the top metals only, so metal fill
# (the kit's filler datatype) never reaches the picture
if args.view == "layout":
    for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
        index = source.find_layer(number, 0)
        if index is not None:
            canvas.shapes(layers[name]).insert(db.Region(top.begin_shapes_rec(index)).merged())
    for info in (source.get_info(index) for index in source.layer_indexes()):
        if info.datatype == args.fill_datatype:
            print(f"left out: metal fill on {info.layer}/{info.datatype}")

# Clock tree
if args.clock:
    for line in open(args.clock):
        kind, *values = line.split()
        x0, y0, x1, y1 = (int(round(float(value) / dbu)) for value in values)
        if kind == "cell":
            # Widened to 4 um so that a single buffer shows
            grow = max(0, int(2.0 / dbu) - min(x1 - x0, y1 - y0) // 2)
            canvas.shapes(layers["clock_cell"]).insert(db.Box(x0, y0, x1, y1).enlarged(grow, grow))
        else:
            path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], int(1.0 / dbu))
            canvas.shapes(layers[{"leaf": "leaf", "trunk": "trunk", "macro": "branch"}[kind]]).insert(path)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.cellview(view.create_layout(False))
cellview.layout().assign(picture)
view.select_cell(cellview.layout().cell("picture").cell_index(), 0)


def show(name, fill, frame=None, dither=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[name] + 1}/0@1"
    properties.source_layer = picture.get_info(layers[name]).layer
    properties.source_datatype = 0
    properties.fill_color = fill
    properties.frame_color = frame if frame is not None else fill
    properties.dither_pattern = dither
    properties.width = width
    properties.name = name
    view.insert_layer(view.end_layers(), properties)


# Dither patterns of the layout view: 0 solid, 1 hollow, 2 dotted
if args.view == "layout":
    for level, shade in enumerate((0xEEEEEE, 0xD0D0D0, 0xA8A8A8, 0x808080, 0x585858)):
        show(f"density{level}", shade, shade, 0, 0)
    show("macro", 0xF2D16B, 0x8A6D00, 0, 2)
    show("TopMetal1", 0x63A4DD, 0x63A4DD, 2, 0)
    show("TopMetal2", 0x6CC291, 0x6CC291, 2, 0)
    show("trunk", 0xC026D3, 0xC026D3, 0, 2)
    show("branch", 0xE53E3E, 0xE53E3E, 0, 3)
    show("clock_cell", 0x86198F, 0x86198F, 0, 0)
else:
    for level in range(5):
        show(f"density{level}", 0xF4F4F4, 0xF4F4F4, 0, 0)
    show("macro", 0xFFFFFF, 0x555555, 1, 2)
    show("leaf", 0x90B4D8, 0x90B4D8, 0, 1)
    show("trunk", 0x2B6CB0, 0x2B6CB0, 0, 2)
    show("branch", 0xE53E3E, 0xE53E3E, 0, 3)
    show("clock_cell", 0x1A202C, 0x1A202C, 0, 0)
show("die", 0xFFFFFF, 0x000000, 1, 1)

view.max_hier()
box = db.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu)
height = int(args.width * box.height() / box.width())
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height}, {macro_count} macros, {fill_count} fill cells left out, "
      f"{len(cell_area)} density squares")
