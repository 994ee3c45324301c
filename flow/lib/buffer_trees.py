#!/usr/bin/env python3
"""Group the buffers that one repair added into the trees that they build, and say where those trees lie.

Usage: buffer_trees.py DEF [--prefix rebuffer] [--top 15]

A tree is every buffer or inverter whose name starts with PREFIX and that is reached from one root net, the net of
a cell that is not such a buffer, through such buffers alone. For each tree the script gives its root driver, the unit
(the first part of the hierarchical name most common among the driver and the sinks), the buffers, the sinks that are not such buffers, and the span of
the sinks and the driver (half the perimeter of their box, from the cells' places). It prints totals by unit, by
sink count and by span, then the largest trees, and fails on a DEF it cannot read or one without such buffers.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT", "Z"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def clean(name):
    return name.replace("\\", "")


def read(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"buffer_trees.py: no UNITS in {path}")
    scale = float(units.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"buffer_trees.py: no COMPONENTS in {path}")
    cells = {}
    for name, master, x, y in COMPONENT.findall(text[start:end]):
        cells[clean(name)] = (master, int(x) / scale, int(y) / scale)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"buffer_trees.py: no NETS in {path}")
    drivers = {}
    loads = collections.defaultdict(list)
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = clean(block.split(None, 1)[0])
        head = block.split("+ ROUTED")[0].split("+ USE")[0]
        for inst, pin in PIN.findall(head):
            inst = clean(inst)
            if inst == "PIN":
                continue
            if pin.split("[")[0] in OUTPUT_PINS:
                drivers[net] = inst
            else:
                loads[net].append(inst)
    return cells, drivers, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="rebuffer")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    cells, drivers, loads = read(args.def_file)
    is_buffer = lambda inst: inst.startswith(args.prefix) and re.match(r"sg13g2_(buf|inv)_\d+$", cells[inst][0])
    buffers = [inst for inst in cells if is_buffer(inst)]
    if not buffers:
        raise SystemExit(f"buffer_trees.py: no {args.prefix}* buffers in {args.def_file}")
    output_net = {}
    for net, inst in drivers.items():
        output_net[inst] = net
    input_net = {}
    for net, insts in loads.items():
        for inst in insts:
            if inst in cells and is_buffer(inst):
                input_net[inst] = net
    # roots: nets driven by a cell that is not such a buffer and loaded by at least one such buffer
    trees = []
    for net, insts in loads.items():
        driver = drivers.get(net, "PIN")
        if driver in cells and is_buffer(driver):
            continue
        if not any(inst in cells and is_buffer(inst) for inst in insts):
            continue
        members, sinks, queue = [], [], [net]
        while queue:
            current = queue.pop()
            for inst in loads.get(current, []):
                if inst in cells and is_buffer(inst):
                    members.append(inst)
                    if inst in output_net:
                        queue.append(output_net[inst])
                else:
                    sinks.append(inst)
        places = [cells[i][1:] for i in sinks + ([driver] if driver in cells else []) if i in cells]
        xs = [p[0] for p in places]
        ys = [p[1] for p in places]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) if places else 0.0
        named = [i.split(".")[0] for i in [driver] + sinks if "." in i]
        unit = collections.Counter(named).most_common(1)[0][0] if named else ("port" if driver == "PIN" else "unnamed gates")
        trees.append((net, driver, unit, members, sinks, span))
    counted = sum(len(t[3]) for t in trees)
    print(f"{len(buffers)} {args.prefix}* buffers and inverters in {args.def_file}; {counted} in {len(trees)} trees")
    if counted != len(buffers):
        print(f"FAIL {len(buffers) - counted} buffers belong to no tree from a root net")
        return 1

    def table(title, key, order):
        groups = collections.defaultdict(lambda: [0, 0])
        for tree in trees:
            group = key(tree)
            groups[group][0] += 1
            groups[group][1] += len(tree[3])
        print(f"\n{title:<28} {'trees':>7} {'buffers':>8}")
        for group in sorted(groups, key=order):
            print(f"{group:<28} {groups[group][0]:>7} {groups[group][1]:>8}")

    def sink_bucket(tree):
        n = len(tree[4])
        for low, high in ((1, 1), (2, 4), (5, 8), (9, 16), (17, 32), (33, 64)):
            if low <= n <= high:
                return f"{low}-{high} sinks" if low != high else "1 sink"
        return "over 64 sinks"

    def span_bucket(tree):
        for high in (25, 50, 100, 200, 400, 800):
            if tree[5] <= high:
                return f"span up to {high} um"
        return "span over 800 um"

    table("unit", lambda t: t[2], lambda g: g)
    table("sinks", sink_bucket, lambda g: int(re.match(r"(\d+)", g).group(1)) if g[0].isdigit() else 10**6)
    table("span", span_bucket, lambda g: int(re.search(r"(\d+)", g).group(1)) + (10**6 if "over" in g else 0))
    print(f"\nlargest trees: buffers, sinks, span, root net, driver")
    for net, driver, unit, members, sinks, span in sorted(trees, key=lambda t: -len(t[3]))[:args.top]:
        print(f"{len(members):>5} {len(sinks):>5} {span:>8.1f} {net} {driver}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
