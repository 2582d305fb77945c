#!/usr/bin/env python3
"""Draws a small PNG of a database's placement: macros, sequential cells, lockup latches, hold cells, logic."""
import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

# run inside klayout: klayout -zz -r placement_png.py -rd boxes=... -rd png=... -rd width=...
KLAYOUT_PART = r'''
import pya
colours = {"logic": 0xc8c8c8, "sequential": 0x2060d0, "macro": 0x404040, "lockup": 0xe02020, "hold": 0x20a040}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "logic", "sequential", "macro", "hold", "lockup"])}
with open(boxes) as stream:
    for line in stream:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        box = pya.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.5))
        elif kind in ("lockup", "hold"):
            grow = 1.0
            top.shapes(layers[kind]).insert(pya.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        else:
            top.shapes(layers[kind]).insert(box)
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()
for kind, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = 0
    colour = colours.get(kind, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png, int(width), int(width))
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as folder:
        boxes = os.path.join(folder, "boxes.txt")
        environment = dict(os.environ, PICTURE_DB=os.path.abspath(args.database), PICTURE_BOXES=boxes)
        subprocess.run(["openroad", "-no_init", "-exit", os.path.join(HERE, "placement_dump.tcl")],
                       env=environment, check=True, stdout=subprocess.DEVNULL)
        script = os.path.join(folder, "draw.py")
        with open(script, "w") as stream:
            stream.write(KLAYOUT_PART)
        subprocess.run(["klayout", "-zz", "-r", script, "-rd", f"boxes={boxes}", "-rd", f"png={os.path.abspath(args.png)}",
                        "-rd", f"width={args.width}"], check=True)
    if not os.path.exists(args.png):
        raise SystemExit(f"no picture written: {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
