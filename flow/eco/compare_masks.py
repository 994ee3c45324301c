#!/usr/bin/env python3
"""Compare two GDS streams of one block layer by layer, as masks.

Usage: compare_masks.py OLD.gds NEW.gds --may-change LAYER ... [--report OUT.txt] [--layer-names FILE] [--full]

A layer is named by its kit name (Metal2, Metal2.drawing) or by layer/datatype (10/0), and a bare kit name covers
every datatype of that layer. Each layer gets two counts of changed shapes:
  mask    polygons of the XOR of the merged layer under the top cell, counted flat (once per placement)
  cells   shapes and texts that are in one stream and not the other, compared cell by cell with cells matched by
          name, counted once in the cell that holds them (old only/new only)
A layer that differs in either count and is not allowed fails. The last line is the verdict, pass or FAIL.
"""
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_NAMES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
SOURCE = re.compile(r"\s*(\d+)/(\d+)(?:@\d+)?\s*")
NUMBERS = re.compile(r"(\d+)/(\d+)")


class InputError(Exception):
    pass


def kit_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"layer names: {error}")
    names = {}
    for node in tree.iter("properties"):
        name = (node.findtext("name") or "").strip()
        source = SOURCE.fullmatch(node.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise InputError(f"layer names: no layer in {path}")
    return names


def read_stream(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}".strip())
    tops = list(layout.top_cells())
    if not tops:
        raise InputError(f"{path}: no cells")
    # the merged stream also holds unplaced copies of macro subcells, which are top cells of their own
    top = max(tops, key=lambda cell: (cell.bbox().area(), cell.name))
    return layout, top, len(tops) - 1


def allowed_layers(tokens, names):
    allowed = set()
    for token in tokens:
        numbers = NUMBERS.fullmatch(token)
        if numbers:
            allowed.add((int(numbers.group(1)), int(numbers.group(2))))
            continue
        matches = {key for key, name in names.items()
                   if token.lower() in (name.lower(), name.split(".")[0].lower())}
        if not matches:
            raise InputError(f"--may-change {token}: no such layer in the kit's layer table")
        allowed |= matches
    return allowed


def cell_differences(old, old_top, new, new_top):
    shapes = collections.defaultdict(lambda: [0, 0])
    placed = [set(), set()]
    only = [set(), set()]
    current = [None]
    dbu = []
    diff = db.LayoutDiff()

    def begin_layer(info, index_old, index_new):
        current[0] = (info.layer, info.datatype)

    def count(side):
        def handler(*_):
            shapes[current[0]][side] += 1
        return handler

    def instance(side, layout):
        def handler(array, _):
            placed[side].add(layout.cell(array.cell_index).name)
        return handler

    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", count(0))
        setattr(diff, f"on_{kind}_in_b_only", count(1))
    diff.on_instance_in_a_only = instance(0, old)
    diff.on_instance_in_b_only = instance(1, new)
    diff.on_cell_in_a_only = lambda cell: only[0].add(cell.name)
    diff.on_cell_in_b_only = lambda cell: only[1].add(cell.name)
    diff.on_dbu_differs = lambda dbu_old, dbu_new: dbu.append((dbu_old, dbu_new))
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.NoProperties | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(old_top, new_top, flags)
    if dbu:
        raise InputError(f"database units differ: {dbu[0][0]:g} um against {dbu[0][1]:g} um")
    return shapes, placed, only


def carried_layers(layout, cell_names):
    # layers below the cells of differing instances, whose flat shapes may have changed without a cell change
    layers = set()
    for name in cell_names:
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if not cell.bbox(index).empty():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
    return layers


def region(layout, top, key, store):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--may-change", nargs="+", default=[], metavar="LAYER")
    parser.add_argument("--report")
    parser.add_argument("--layer-names", default=LAYER_NAMES)
    parser.add_argument("--full", action="store_true", help="XOR every layer, also where the cells are equal")
    args = parser.parse_args()
    start = time.time()
    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    def finish(verdict):
        say(verdict)
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return 0 if verdict.startswith("pass") else 1

    try:
        names = kit_names(args.layer_names)
        allowed = allowed_layers(args.may_change, names)
        old, old_top, old_unplaced = read_stream(args.old)
        new, new_top, new_unplaced = read_stream(args.new)
        if old_top.name != new_top.name:
            raise InputError(f"top cell {old_top.name} in {args.old}, {new_top.name} in {args.new}")
        shapes, placed, only = cell_differences(old, old_top, new, new_top)
    except InputError as error:
        return finish(f"FAIL {error}")
    say(f"top cell {old_top.name}, {old_unplaced} and {new_unplaced} unplaced top cells left out")

    # layers
    layers = set()
    for layout in (old, new):
        layers |= {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}
    suspect = {key for key, (old_only, new_only) in shapes.items() if old_only or new_only}
    suspect |= carried_layers(old, placed[0] | only[0]) | carried_layers(new, placed[1] | only[1])
    if placed[0] or placed[1]:
        say(f"instances of {len(placed[0])} cells only in the old stream, of {len(placed[1])} only in the new")
    if only[0] or only[1]:
        say(f"cells only in the old stream: {len(only[0])}, only in the new: {len(only[1])} "
            f"({' '.join(sorted(only[0] | only[1])[:8])})")

    # mask xor
    store = db.DeepShapeStore()
    store.threads = 4
    changed = []
    say(f"{'layer':24} {'gds':>8} {'mask':>8} {'cells':>13}")
    for key in sorted(layers):
        name = names.get(key, "unnamed")
        if args.full or key in suspect:
            mask = (region(old, old_top, key, store) ^ region(new, new_top, key, store)).count()
        else:
            mask = 0
        old_only, new_only = shapes.get(key, (0, 0))
        state = ""
        if mask or old_only or new_only:
            changed.append(key)
            state = "changed, may change" if key in allowed else "changed, NOT ALLOWED"
        say(f"{name:24} {f'{key[0]}/{key[1]}':>8} {mask:8d} {f'{old_only}/{new_only}':>13}  {state}".rstrip())

    elapsed = time.time() - start
    labels = ", ".join(f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in changed)
    say(f"changed layers: {labels or 'none'}")
    if not args.full:
        say(f"mask XOR run on {len(suspect & layers)} layers, the others hold equal cells and placements")
    refused = [key for key in changed if key not in allowed]
    summary = f"{args.new} against {args.old}: {len(layers)} layers, {len(changed)} changed, {elapsed:.0f} s"
    if refused:
        labels = ", ".join(f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in refused)
        return finish(f"FAIL {summary}, {len(refused)} may not change: {labels}")
    return finish(f"pass {summary}, every other layer equal")


if __name__ == "__main__":
    sys.exit(main())
