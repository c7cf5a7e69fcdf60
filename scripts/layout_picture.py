#!/usr/bin/env python3
"""Draw a placed database's boxes (from flow/picture.tcl) as a small PNG with KLayout."""

import sys

import klayout.db as db
import klayout.lay as lay

boxes, png = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 640

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "core", "cell", "flop", "macro", "pin"])}
scale = None
with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        if kind == "die":
            scale = 1.0
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
colours = {"die": "#000000", "core": "#888888", "cell": "#4a90d9", "flop": "#2e7d32", "macro": "#c62828", "pin": "#ff9800"}
view.clear_layers()
for name, layer in layers.items():
    properties = lay.LayerProperties()
    properties.source = f"{list(layers).index(name)}/0@1"
    properties.fill_color = int(colours[name][1:], 16)
    properties.frame_color = int(colours[name][1:], 16)
    # outlines only for the die, core and macros, so the cells inside a partition stay visible
    properties.dither_pattern = 1 if name in ("die", "core", "macro") else 0
    properties.width = 2 if name == "macro" else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png, size, size)
