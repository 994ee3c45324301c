#!/usr/bin/env python3
"""Class the cells that make the gap between a block's synthesized and placed cell counts.

Usage: cell_classes.py SYNTH.v FINAL.def

Spare cells and the revision code's tie cells are counted apart from the function cells at both stages.
"""
import collections
import re
import sys

KIT_PREFIX = "sg13g2_"
FILL = re.compile(r"sg13g2_(fill|decap)_\w+\Z")

BUFFER = r"sg13g2_buf_\d+"
BUFFER_OR_INVERTER = r"sg13g2_(buf|inv)_\d+"
BUFFER_OR_DELAY = r"sg13g2_(buf_\d+|dlygate\w+)"
BUFFER_INVERTER_OR_DELAY = r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)"
COMBINATIONAL = r"sg13g2_(?!sdf|df|dl|slgcp|tie|antenna|fill|decap)\w+"

# spare clusters and the revision code, counted apart from the function
SPARE_NAME = re.compile(r"spare_\d\d_")
SPARE_GATES = [("nand2_[01]", "nand2"), ("nor2_[01]", "nor2"), ("inv_[01]", "inv"), ("a21oi", "a21oi"),
               ("o21ai", "o21ai"), ("mux2", "mux2"), ("xor2", "xor2"), ("buf", "buf"), ("flop", r"s?df\w+")]
SPARE = [("spare gates and flops", rf"spare_\d\d_{kind}", rf"sg13g2_{master}_\d+") for kind, master in SPARE_GATES] + [
    ("spare antenna diodes", r"spare_\d\d_diode_[01]", r"sg13g2_antennanp"),
    ("spare tie cells", r"spare_\d\d_tielo_[012]", r"sg13g2_tielo"),
    ("spare tie cells", r"spare_\d\d_tiehi", r"sg13g2_tiehi"),
]
REVISION_CODE_NAME = re.compile(r"u_apb_slave\.u_revision_code\.")
REVISION_CODE = [("revision code tie cells", r"u_apb_slave\.u_revision_code\..+", r"sg13g2_tie(hi|lo)")]
GROUPS = {"function cells": None, "revision code tie cells": REVISION_CODE, "spare cells": SPARE}

# first match wins, so the narrow names come first
ADDED = [
    ("clock gate copies", r".+\.u_cell_copy_\d+", r"sg13g2_slgcp_\d+"),
    ("clock gate drivers, branch and leaf buffers", r".+\.u_cell(_copy_\d+)?_(driver|leaf_\d+|branch\d+_\d+)", BUFFER),
    ("clock tree buffers", r"clkbuf_.+", BUFFER_OR_INVERTER),
    ("clock latency matching buffers",
     r"(clock_match|clock_shift_match|clock_macro_match|route_match|route_shift_match|eco_clock)_.+"
     r"|.+_clock_(delay|lead)_\d+", BUFFER_OR_DELAY),
    ("clock trunk, branches, taps and shift feeds",
     r"clock_(trunk_\d+|west_\d+|east_\d+|lane\d+_(\d+|pin)|top\d+(_tree)?|shift_.+)", BUFFER),
    ("rebuffering buffers and inverters", r"rebuffer\d+", BUFFER_INVERTER_OR_DELAY),
    ("scan enable tree buffers", r"scan_enable_\d+_\d+", BUFFER),
    ("planned long-net buffers", r"long_net_\d+_\d+_\d+", BUFFER),
    ("slew, load, fanout and length repair buffers", r"(load_slew|max_cap|max_length|fanout)\d+", BUFFER_OR_DELAY),
    ("cells of rebuilt logic cones", r"remap\d+", COMBINATIONAL),
    ("hold buffers and delay cells", r"hold\d+", BUFFER_OR_DELAY),
    ("port buffers", r"(input|output)\d+", BUFFER_OR_DELAY),
    ("repeaters from ports to lanes", r"port_buffer_.+", BUFFER),
    ("scan lockup latches", r"scan_lockup_\d+_\d+", r"sg13g2_dllrq_\d+"),
    ("scan hop and scan port buffers", r"scan_(hop_\d+_\d+|in_buffer_\d+|out_buffer_\d+)", BUFFER_OR_DELAY),
    ("tie cells", r".+_(\d+|tie)", r"sg13g2_tie(hi|lo)"),
    ("antenna diodes", r"ANTENNA_\d+|lane_pin_diode_\d+", r"sg13g2_antennanp"),
]

REMOVED = [
    ("synthesized buffers and inverters removed", r"_\d+_", BUFFER_OR_INVERTER),
    ("synthesized cells of rebuilt cones", r"_\d+_", COMBINATIONAL),
    ("synthesized tie cells merged into a neighbour", r"_\d+_", r"sg13g2_tie(hi|lo)"),
]

VERILOG_MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class InputError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    modules = set(VERILOG_MODULE.findall(text))
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, a flat netlist has one")
    cells = {}
    for master, name in VERILOG_INSTANCE.findall(text):
        if master in VERILOG_KEYWORDS:
            continue
        if master in modules:
            raise InputError(f"{path}: {name} instantiates {master} of the same file")
        cells[name[1:] if name.startswith("\\") else name] = master
    if not cells:
        raise InputError(f"{path}: no cell instance")
    return cells


def read_def(path):
    cells = {}
    inside = found = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = found = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    cells[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if not found:
        raise InputError(f"{path}: no COMPONENTS section")
    return cells


# Fill, decap, macros and partitions count at neither stage, as in the sign-off command's placed count.
def standard(master):
    return master.startswith(KIT_PREFIX) and not FILL.match(master)


def classify(cells, classes):
    counts = collections.OrderedDict((label, collections.Counter()) for label, _, _ in classes)
    unknown = []
    for name, master in sorted(cells.items()):
        for label, name_pattern, master_pattern in classes:
            if re.fullmatch(name_pattern, name) and re.fullmatch(master_pattern, master):
                counts[label][master] += 1
                break
        else:
            unknown.append((name, master))
    return counts, unknown


def group(name):
    if SPARE_NAME.match(name):
        return "spare cells"
    if REVISION_CODE_NAME.match(name):
        return "revision code tie cells"
    return "function cells"


def masters_text(counter):
    return ", ".join(f"{master.removeprefix(KIT_PREFIX)} {count:,}" for master, count in counter.most_common())


def main(argv):
    if len(argv) != 3:
        print("usage: cell_classes.py SYNTH.v FINAL.def", file=sys.stderr)
        return 2
    try:
        synthesized = read_netlist(argv[1])
        final = read_def(argv[2])
    except (OSError, InputError) as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        return 2

    synth_cells = {name: master for name, master in synthesized.items() if standard(master)}
    placed = {name: master for name, master in final.items() if standard(master)}
    blocks = collections.Counter(master for master in final.values() if not master.startswith(KIT_PREFIX))
    fill = sum(1 for master in final.values() if FILL.match(master))

    # The spare and revision code cells are classed in both directions by their own lists.
    rows = {}
    unknown = []
    for label, classes in GROUPS.items():
        synth_group = {name: master for name, master in synth_cells.items() if group(name) == label}
        placed_group = {name: master for name, master in placed.items() if group(name) == label}
        added = {name: master for name, master in placed_group.items() if name not in synth_group}
        removed = {name: master for name, master in synth_group.items() if name not in placed_group}
        added_counts, added_unknown = classify(added, classes or ADDED)
        removed_counts, removed_unknown = classify(removed, classes or REMOVED)
        unknown += [("added", name, master) for name, master in added_unknown]
        unknown += [("removed", name, master) for name, master in removed_unknown]
        rows[label] = (synth_group, placed_group, added, removed, added_counts, removed_counts)

    if unknown:
        for direction, name, master in unknown[:40]:
            print(f"cell_classes: {direction} cell {name} ({master}) fits no class", file=sys.stderr)
        print(f"cell_classes: {len(unknown)} added or removed cells not classed", file=sys.stderr)
        return 1

    print(f"synthesized  {argv[1]}")
    print(f"placed       {argv[2]}, without {fill:,} fill cells and "
          f"{sum(blocks.values())} blocks ({masters_text(blocks) if blocks else 'none'})")
    print()
    width = max(len(label) for label, _, _ in ADDED + REMOVED + SPARE + REVISION_CODE)
    print(f"{'cells':<{width}}  {'synthesized':>11}  {'placed':>7}  {'gap':>7}")
    for label, (synth_group, placed_group, *_) in rows.items():
        print(f"{label:<{width}}  {len(synth_group):>11,}  {len(placed_group):>7,}  "
              f"{len(placed_group) - len(synth_group):>+7,}")
    print(f"{'all':<{width}}  {len(synth_cells):>11,}  {len(placed):>7,}  {len(placed) - len(synth_cells):>+7,}")
    clusters = sorted({name[:8] for name in rows["spare cells"][1]})
    if clusters:
        print(f"spare clusters: {len(clusters)}, {clusters[0]} to {clusters[-1]}")

    for label, (_, _, added, removed, added_counts, removed_counts) in rows.items():
        if not added and not removed:
            continue
        print()
        print(f"{label + ' gap':<{width}}  {'cells':>7}  masters")
        for sign, counts in (("+", added_counts), ("-", removed_counts)):
            for class_label, counter in counts.items():
                total = sum(counter.values())
                if total:
                    print(f"{class_label:<{width}}  {sign + format(total, ','):>7}  {masters_text(counter)}")
        print(f"{'added':<{width}}  {len(added):>+7,}")
        print(f"{'removed':<{width}}  {-len(removed):>+7,}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
