#!/usr/bin/env python3
"""Draw the spare clusters and the revision code cells of a routed level.

Usage: picture_spares.py FINAL.def OUT.png LEF ... [--width PIXELS]

Spare cells are drawn in red, the revision code's tie cells in green, the other standard cells in grey, macros and
lanes as blue outlines, and fill is left out. A DEF without spare cells fails.
"""
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.S | re.M)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
CLASS = re.compile(r"^\s*CLASS\s+(\w+)", re.M)
SPARE = re.compile(r"spare_(\d\d)_")
REVISION_CODE = re.compile(r"u_apb_slave\.u_revision_code\.")
COLOURS = {"die": 0x000000, "macro": 0x3060c0, "cell": 0xb0b0b0, "revision": 0x00a040, "spare": 0xe00000}


def components(path):
    text = open(path).read()
    if "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
        raise SystemExit(f"picture_spares: no COMPONENTS in {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    declared = int(re.search(r"COMPONENTS (\d+) ;", body).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    found = {re.sub(r"\\(.)", r"\1", name): (master, int(x), int(y), orient)
             for name, master, x, y, orient in COMPONENT.findall(body)}
    if len(found) != declared:
        raise SystemExit(f"picture_spares: {path} declares {declared} components, {len(found)} read as placed")
    return units, die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final")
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
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    counts = collections.Counter()
    clusters = set()
    for name, (master, x, y, orient) in final.items():
        if master not in sizes:
            raise SystemExit(f"picture_spares: no LEF size for {master}")
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        spare = SPARE.match(name)
        if kind == "BLOCK":
            layer = "macro"
            top.shapes(layers[layer]).insert(db.Path([box.p1, db.Point(box.right, box.bottom), box.p2,
                                                      db.Point(box.left, box.top), box.p1], round(2 * units)))
        elif spare or REVISION_CODE.match(name):
            # A single cell is a few pixels wide at this scale, so the marked cells are drawn 4 um larger.
            layer = "spare" if spare else "revision"
            top.shapes(layers[layer]).insert(box.enlarged(round(4 * units)))
            if spare:
                clusters.add(spare.group(1))
        else:
            layer = "cell"
            top.shapes(layers[layer]).insert(box)
        counts[layer] += 1
    if not counts["spare"]:
        raise SystemExit(f"picture_spares: no spare cell in {args.final}")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = COLOURS[kind]
        properties.frame_color = COLOURS[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, max(height, 200))
    print(f"picture: {args.out}")
    print(f"legend: red {counts['spare']} spare cells in {len(clusters)} clusters, green {counts['revision']} "
          f"revision code tie cells, grey {counts['cell']} other standard cells, blue outlines {counts['macro']} "
          f"macros and lanes, fill left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
