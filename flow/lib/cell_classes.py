#!/usr/bin/env python3
"""Class the cells that make the gap between a block's synthesized and placed cell counts.

Usage: cell_classes.py SYNTH.v FINAL.def
"""
import collections
import re
import sys

KIT_PREFIX = "sg13g2_"
FILL = re.compile(r"sg13g2_(fill|decap)_\w+\Z")

BUFFER = r"sg13g2_buf_\d+"
BUFFER_OR_INVERTER = r"sg13g2_(buf|inv)_\d+"
BUFFER_OR_DELAY = r"sg13g2_(buf_\d+|dlygate\w+)"
COMBINATIONAL = r"sg13g2_(?!sdf|df|dl|slgcp|tie|antenna|fill|decap)\w+"

# first match wins, so the narrow names come first
ADDED = [
    ("clock gate copies", r".+\.u_cell_copy_\d+", r"sg13g2_slgcp_\d+"),
    ("clock gate drivers and leaf buffers", r".+\.u_cell(_copy_\d+)?_(driver|leaf_\d+)", BUFFER),
    ("clock tree buffers", r"clkbuf_.+", BUFFER_OR_INVERTER),
    ("clock latency matching buffers",
     r"(clock_match|clock_shift_match|clock_macro_match|route_match|route_shift_match|eco_clock)_.+"
     r"|.+_clock_delay_\d+", BUFFER_OR_DELAY),
    ("clock trunk, branches, taps and shift feeds",
     r"clock_(trunk_\d+|west_\d+|east_\d+|lane\d+_(\d+|pin)|top\d+(_tree)?|shift_.+)", BUFFER),
    ("rebuffering buffers and inverters", r"rebuffer\d+", BUFFER_OR_INVERTER),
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

    added = {name: master for name, master in placed.items() if name not in synth_cells}
    removed = {name: master for name, master in synth_cells.items() if name not in placed}
    added_counts, added_unknown = classify(added, ADDED)
    removed_counts, removed_unknown = classify(removed, REMOVED)

    if added_unknown or removed_unknown:
        for name, master in added_unknown[:20]:
            print(f"cell_classes: added cell {name} ({master}) fits no class", file=sys.stderr)
        for name, master in removed_unknown[:20]:
            print(f"cell_classes: removed cell {name} ({master}) fits no class", file=sys.stderr)
        print(f"cell_classes: {len(added_unknown)} added and {len(removed_unknown)} removed cells not classed",
              file=sys.stderr)
        return 1

    gap = len(placed) - len(synth_cells)
    print(f"synthesized cells  {len(synth_cells):>7,}  {argv[1]}")
    print(f"placed cells       {len(placed):>7,}  {argv[2]}, without {fill:,} fill cells and "
          f"{sum(blocks.values())} blocks ({masters_text(blocks) if blocks else 'none'})")
    print(f"gap                {gap:>+7,}")
    print()
    width = max(len(label) for label, _, _ in ADDED + REMOVED)
    print(f"{'class':<{width}}  {'cells':>7}  masters")
    for sign, counts in (("+", added_counts), ("-", removed_counts)):
        for label, counter in counts.items():
            total = sum(counter.values())
            if total:
                print(f"{label:<{width}}  {sign + format(total, ','):>7}  {masters_text(counter)}")
    print(f"{'added':<{width}}  {len(added):>+7,}")
    print(f"{'removed':<{width}}  {-len(removed):>+7,}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
