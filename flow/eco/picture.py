#!/usr/bin/env python3
"""Draw the cells that an ECO added to a routed level, over the cells and macros of its start.

Usage: picture.py FINAL.def START.def OUT.png LEF ... [--width PIXELS]

Cells of FINAL.def that START.def lacks are drawn in red, the other standard cells in grey, macros as outlines,
fill left out.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.S | re.M)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
CLASS = re.compile(r"^\s*CLASS\s+(\w+)", re.M)


def components(path):
    text = open(path).read()
    if "\nCOMPONENTS" not in text:
        raise SystemExit(f"picture.py: no COMPONENTS in {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    return units, die, {name: (master, int(x), int(y), orient) for name, master, x, y, orient in COMPONENT.findall(body)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final")
    parser.add_argument("start")
    parser.add_argument("out")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    sizes = {}
    for path in args.lefs:
        for name, body in MACRO.findall(open(path).read()):
            size = SIZE.search(body)
            kind = CLASS.search(body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")

    units, die, final = components(args.final)
    _, _, start = components(args.start)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "cell", "new"), 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    added = 0
    for name, (master, x, y, orient) in final.items():
        if master not in sizes:
            raise SystemExit(f"picture.py: no LEF size for {master}")
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if kind == "BLOCK":
            top.shapes(layers["macro"]).insert(db.Path([box.p1, db.Point(box.right, box.bottom), box.p2,
                                                        db.Point(box.left, box.top), box.p1], round(2 * units)))
        elif name in start:
            top.shapes(layers["cell"]).insert(box)
        else:
            top.shapes(layers["new"]).insert(box.enlarged(round(1.5 * units)))
            added += 1
    if not added:
        raise SystemExit("picture.py: the final layout adds no cell to the start")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    colours = {"die": 0x000000, "macro": 0x3060c0, "cell": 0xb0b0b0, "new": 0xe00000}
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, max(height, 200))
    print(f"picture: {added} added cells drawn in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
