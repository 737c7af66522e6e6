#!/usr/bin/env python3
# ----------------------------------------------------------------------
# render_gds.py    Picture of a routed layout's metal
# ----------------------------------------------------------------------

import argparse

import klayout.lay as lay

# ASAP7 metal layers M1 to M9
METAL = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0)}

parser = argparse.ArgumentParser(description="Draw the metal of a GDS to a PNG picture")
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--height", type=int, default=820)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()
view.add_missing_layers()

layers = view.begin_layers()
shown = 0
while not layers.at_end():
    layer = layers.current()
    layer.visible = (layer.source_layer, layer.source_datatype) in METAL
    shown += layer.visible
    layers.next()
if not shown:
    raise SystemExit(f"render_gds: no metal layer in {args.gds}")

view.zoom_fit()
view.save_image(args.png, args.width, args.height)
