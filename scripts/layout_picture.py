#!/usr/bin/env python3
# ============================================================================
# layout_picture.py   small PNG of a GDS for the README
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--hide", default="Metal1,Metal2,Activ,GatPoly,Cont,pSD,nSD,NWell,PWell",
                    help="layers left out, by name in the kit's layer properties")
args = parser.parse_args()

layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(args.gds) or not os.path.isfile(layer_properties):
    sys.exit(f"missing {args.gds} or {layer_properties}")

view = lay.LayoutView()
view.load_layout(args.gds)
view.load_layer_props(layer_properties)
view.max_hier()

# Lower layers and fill are left out, so the macros, routing and grid show
hidden = set(args.hide.split(","))
for layer in view.each_layer():
    name = layer.name.split(".")[0].split(" ")[0]
    if name in hidden or "filler" in layer.name.lower() or ".fill" in layer.name.lower():
        layer.visible = False

view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
box = view.cellview(0).layout().top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height}")
