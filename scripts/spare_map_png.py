#!/usr/bin/env python3
# ===========================================================================
# spare_map_png.py - picture of the spare groups on the layout
# ===========================================================================

import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("shapes_csv")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

KINDS = ("die", "keepout", "macro", "free", "used")
COLORS = {"die": (0xffffff, 0x000000), "keepout": (0xb0b0b0, 0x606060),
          "macro": (0xd98c3f, 0x7a4a1a), "free": (0xc03030, 0xc03030),
          "used": (0x2050d0, 0x2050d0)}

# A group is one row high, a few pixels at this scale, so it is drawn at
# least this tall
GROUP_HEIGHT = 2.0

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("spares")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(KINDS, start=1)}

with open(args.shapes_csv) as file:
    rows = list(csv.reader(file))
if not any(row[0] == "die" for row in rows):
    sys.exit(f"spare_map_png: no die area in {args.shapes_csv}")

for kind, name, *corners in rows:
    x0, y0, x1, y1 = (float(value) for value in corners)
    if kind in ("free", "used"):
        middle = (y0 + y1) / 2
        half = max(y1 - y0, GROUP_HEIGHT) / 2
        y0, y1 = middle - half, middle + half
    canvas.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, kind in enumerate(KINDS, start=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color, props.frame_color = COLORS[kind]
    props.dither_pattern = 0
    props.transparent = kind == "die"
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()

die = canvas.bbox()
height = int(args.width * die.height() / die.width())
view.save_image(args.png_file, args.width, height)
print(f"spare_map_png: wrote {args.png_file}")
