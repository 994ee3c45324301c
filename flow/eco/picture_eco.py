#!/usr/bin/env python3
"""Draw a routed level with the spare cells an ECO used and the wires of the nets it changed.

Usage: picture_eco.py START.def ECO.def OUT.png LEF ... [--width PIXELS]

Standard cells are grey, macros and lanes blue outlines, spare cells red and the revision code's tie cells green.
Spare and revision code cells whose connections differ between the two DEF files are orange, and the routing of every
net whose pins or route differ is drawn from the ECO DEF in purple. The used cells and changed nets are listed with
their wire length. A DEF without spare cells fails, and so does an ECO that changed no net.
"""
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.M)
NET = re.compile(r"^\s*-\s+(\S+)\s(.*?);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OPTION = re.compile(r"(?:^|\s)\+\s")
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.S | re.M)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
CLASS = re.compile(r"^\s*CLASS\s+(\w+)", re.M)
SPARE = re.compile(r"spare_(\d\d)_")
REVISION_CODE = re.compile(r"u_apb_slave\.u_revision_code\.")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
COLOURS = {"die": 0x000000, "macro": 0x3060c0, "cell": 0xb0b0b0, "revision": 0x00a040, "spare": 0xe00000,
           "used": 0xff9900, "wire": 0x8000c0}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Design:
    def __init__(self, path):
        text = open(path).read()
        for section in ("COMPONENTS", "NETS"):
            if f"\n{section}" not in text or f"END {section}" not in text:
                raise SystemExit(f"picture_eco: no {section} in {path}")
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [int(value) for value in re.search(
            r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

        # components
        body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        declared = int(re.search(r"COMPONENTS (\d+) ;", body).group(1))
        self.components = {unescape(name): (master, int(x), int(y), orient)
                           for name, master, x, y, orient in COMPONENT.findall(body)}
        if len(self.components) != declared:
            raise SystemExit(f"picture_eco: {path} declares {declared} components, "
                             f"{len(self.components)} read as placed")

        # nets, their pins and routing
        body = text[text.index("\nNETS"):text.index("END NETS")]
        declared = int(re.search(r"NETS (\d+) ;", body).group(1))
        self.pins = {}
        self.routes = {}
        self.connections = collections.defaultdict(dict)
        for name, rest in NET.findall(body):
            name = unescape(name)
            option = OPTION.search(rest)
            head = rest[:option.start()] if option else rest
            self.pins[name] = frozenset((unescape(cell), pin) for cell, pin in CONNECTION.findall(head))
            self.routes[name] = segments(rest[option.start():] if option else "")
            for cell, pin in self.pins[name]:
                self.connections[cell][pin] = name
        if len(self.pins) != declared:
            raise SystemExit(f"picture_eco: {path} declares {declared} nets, {len(self.pins)} read")


def segments(options):
    found = []
    current = None
    tokens = options.split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            current = [] if tokens[index + 1] in ROUTING else None
            if current is not None:
                found.append(current)
            index += 2
            continue
        if current is not None:
            if token == "NEW":
                current = []
                found.append(current)
            else:
                current.append(token)
        index += 1
    return sorted(" ".join(segment) for segment in found)


def geometry(segment):
    tokens = segment.split()
    runs = [[]]
    patches = []
    vias = []
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            runs[-1].append(last)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            left, bottom, right, top = (int(value) for value in tokens[index + 2:close])
            patches.append(db.Box(last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            index = close + 1
        elif token == "VIRTUAL":
            runs.append([])
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER" or token.isdigit():
            index += 1
        else:
            vias.append(last)
            index += 1
    length = sum(abs(x2 - x1) + abs(y2 - y1) for run in runs for (x1, y1), (x2, y2) in zip(run, run[1:]))
    return runs, patches, vias, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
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

    start = Design(args.start)
    eco = Design(args.eco)
    for path, design in ((args.start, start), (args.eco, eco)):
        if not any(SPARE.match(name) for name in design.components):
            raise SystemExit(f"picture_eco: no spare cell in {path}")

    # what the eco changed
    used = sorted(name for name in eco.components
                  if (SPARE.match(name) or REVISION_CODE.match(name))
                  and start.connections.get(name, {}) != eco.connections.get(name, {}))
    changed = sorted(name for name in set(start.pins) | set(eco.pins)
                     if start.pins.get(name) != eco.pins.get(name) or start.routes.get(name) != eco.routes.get(name))
    if not changed:
        raise SystemExit(f"picture_eco: no net differs between {args.start} and {args.eco}")
    moved = sum(1 for name, place in eco.components.items() if name in start.components and start.components[name] != place)
    added = len(set(eco.components) - set(start.components))
    removed = len(set(start.components) - set(eco.components))

    # cells
    units = eco.units
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}
    top.shapes(layers["die"]).insert(db.Box(*eco.die))
    counts = collections.Counter()
    for name, (master, x, y, orient) in eco.components.items():
        if master not in sizes:
            raise SystemExit(f"picture_eco: no LEF size for {master}")
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if kind == "BLOCK":
            layer = "macro"
            top.shapes(layers[layer]).insert(db.Path([box.p1, db.Point(box.right, box.bottom), box.p2,
                                                      db.Point(box.left, box.top), box.p1], round(2 * units)))
        elif name in used:
            # drawn larger than the plain spares, so that a used cell stands out inside its cluster
            layer = "used"
            top.shapes(layers[layer]).insert(box.enlarged(round(12 * units)))
        elif SPARE.match(name) or REVISION_CODE.match(name):
            layer = "spare" if SPARE.match(name) else "revision"
            top.shapes(layers[layer]).insert(box.enlarged(round(4 * units)))
        else:
            layer = "cell"
            top.shapes(layers[layer]).insert(box)
        counts[layer] += 1

    # changed wires
    # A routed wire is 0.2 um wide and the picture has about 2 um to a pixel, so wires are drawn 4 um wide.
    lengths = {}
    for net in changed:
        lengths[net] = [sum(geometry(segment)[3] for segment in design.routes.get(net, [])) / units
                        for design in (start, eco)]
        for segment in eco.routes.get(net, []):
            runs, patches, vias, _ = geometry(segment)
            for run in runs:
                if len(run) > 1:
                    top.shapes(layers["wire"]).insert(db.Path([db.Point(*point) for point in run], round(4 * units)))
            for patch in patches:
                top.shapes(layers["wire"]).insert(patch)
            for x, y in vias:
                top.shapes(layers["wire"]).insert(db.Box(x, y, x, y).enlarged(round(2 * units)))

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
    die = eco.die
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, max(height, 200))

    print(f"picture: {args.out}")
    print(f"legend: orange {counts['used']} used spare or revision code cells, purple the wires of {len(changed)} "
          f"changed nets ({sum(eco_length for _, eco_length in lengths.values()):.1f} um), red {counts['spare']} "
          f"unused spare cells, green {counts['revision']} revision code tie cells, grey {counts['cell']} other "
          f"standard cells, blue outlines {counts['macro']} macros and lanes, fill left out")
    print(f"cells: {added} added, {removed} removed, {moved} moved")
    for name in used:
        rewired = [f"{pin} {start.connections.get(name, {}).get(pin, '-')} -> {eco.connections[name].get(pin, '-')}"
                   for pin in sorted(set(start.connections.get(name, {})) | set(eco.connections[name]))
                   if start.connections.get(name, {}).get(pin) != eco.connections[name].get(pin)]
        print(f"used {name} {eco.components[name][0]}: {', '.join(rewired)}")
    for net in changed:
        what = [part for part, differs in (("pins", start.pins.get(net) != eco.pins.get(net)),
                                           ("route", start.routes.get(net) != eco.routes.get(net))) if differs]
        print(f"net {net}: {lengths[net][1]:.1f} um of wire, {lengths[net][0]:.1f} um before, {' and '.join(what)} "
              f"changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
