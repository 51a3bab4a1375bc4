# Layout picture from placed shapes

import os
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, picture = sys.argv[1], sys.argv[2]

# Colours by kind, drawn in this order
colours = {"die": 0xffffffff, "cell": 0xffb7c7d9, "flop": 0xff6f8fb3, "macro": 0xff4a4f5c,
           "vdd": 0xffc8553d, "vss": 0xff3d7dc8, "pin": 0xffe0a020}

# Build a layout with one layer a kind
print(f"layout_picture: reading {shapes_file}")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("samoa_rce")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, 1)}
counts = dict.fromkeys(colours, 0)
with open(shapes_file) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if len(words) != 5 or words[0] not in colours:
            sys.exit(f"layout_picture: {shapes_file}:{number} is not a shape: {line.strip()}")
        top.shapes(layers[words[0]]).insert(db.Box(*map(int, words[1:])))
        counts[words[0]] += 1
print("layout_picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

# Draw the straps as outlines over solid cells and macros
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, colour in colours.items():
    node = lay.LayerProperties()
    node.source_layer_index = layers[kind]
    node.fill_color = colour
    node.frame_color = 0xff808080 if kind == "die" else colour
    node.dither_pattern = 1 if kind in ("vdd", "vss") else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 600)
print(f"layout_picture: wrote {picture} ({os.path.getsize(picture)} bytes)")
