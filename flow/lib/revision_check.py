#!/usr/bin/env python3
"""Check that each bit of the revision code reaches the read data register of its bit in a netlist.

Usage: revision_check.py NETLIST [--prefix u_apb_slave.u_revision_code] [--reader u_apb_slave.apb_prdata]

The wrapper holds a sg13g2_tiehi and a sg13g2_tielo for each of its eight bits. In each pair exactly one cell must
drive loads, and its net must reach the D or scan data pin of the register READER[bit] through logic alone (no other
register on the way), so that a metal-only change that moves the bit to the other cell of its pair changes what ID
reads. Prints one line a bit and fails on a missing cell, a pair with no or two driving cells, a net that reaches
no reader or the reader of another bit, or a netlist it cannot read.
"""
import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|dfrbp|sdfrbp|dllrq|dlhq|dlhrq)_\d$")
NOT_CELLS = {"module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"}
DATA_PINS = {"D", "SCD"}
BIT = re.compile(r"g_bit\[(\d+)\]\.u_(hi|lo)$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read(path):
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    for master, instance, body in STATEMENT.findall(text):
        if master in NOT_CELLS:
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        name = clean(instance)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    if not cells:
        raise SystemExit(f"revision_check.py: no cells in {path}")
    return cells, loads


def reached(cells, loads, net):
    """Registers whose data pin the net reaches through logic, with the depth of logic on the way."""
    found = {}
    seen = {net}
    frontier = [(net, 0)]
    while frontier:
        current, depth = frontier.pop(0)
        for cell, pin in loads.get(current, []):
            master, pins = cells[cell]
            if REGISTER.match(master):
                if pin in DATA_PINS:
                    found.setdefault(cell, depth)
                continue
            for out_pin, out_net in pins.items():
                if out_pin in OUTPUT_PINS and out_net not in seen:
                    seen.add(out_net)
                    frontier.append((out_net, depth + 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="u_apb_slave.u_revision_code")
    parser.add_argument("--reader", default="u_apb_slave.apb_prdata")
    args = parser.parse_args()

    cells, loads = read(args.netlist)
    pairs = collections.defaultdict(dict)
    for name, (master, pins) in cells.items():
        if not name.startswith(args.prefix + "."):
            continue
        match = BIT.search(name)
        if not match:
            print(f"FAIL unexpected cell {name} ({master}) in the revision code")
            return 1
        pairs[int(match.group(1))][match.group(2)] = (name, master, pins)

    failures = 0
    code = 0
    for bit in range(8):
        sides = pairs.get(bit, {})
        if set(sides) != {"hi", "lo"}:
            print(f"FAIL bit {bit}: cells {sorted(sides)} of the pair, not hi and lo")
            failures += 1
            continue
        if sides["hi"][1] != "sg13g2_tiehi" or sides["lo"][1] != "sg13g2_tielo":
            print(f"FAIL bit {bit}: the pair is {sides['hi'][1]} and {sides['lo'][1]}")
            failures += 1
            continue
        driving = []
        for side, pin in (("hi", "L_HI"), ("lo", "L_LO")):
            name, _, pins = sides[side]
            net = pins.get(pin)
            if net and loads.get(net):
                driving.append((side, name, net))
        if len(driving) != 1:
            print(f"FAIL bit {bit}: {len(driving)} cells of the pair drive loads")
            failures += 1
            continue
        side, name, net = driving[0]
        registers = reached(cells, loads, net)
        readers = {cell: depth for cell, depth in registers.items()
                   if re.match(re.escape(args.reader) + r"\[(\d+)\]", cell)}
        own = {cell: depth for cell, depth in readers.items()
               if re.match(re.escape(args.reader) + rf"\[{bit}\]", cell)}
        others = sorted(set(registers) - set(own))
        value = 1 if side == "hi" else 0
        code |= value << bit
        if not own or others:
            print(f"FAIL bit {bit}: {name} net {net} reaches {sorted(own) or 'no reader of its bit'}"
                  + (f" and other registers {others[:3]}" if others else ""))
            failures += 1
            continue
        reader, depth = next(iter(own.items()))
        print(f"pass bit {bit} = {value}: {name} drives {net}, {len(loads[net])} loads, "
              f"reaching {reader} through {depth} cells of logic")
    if failures:
        print(f"FAIL revision code: {failures} of 8 bits")
        return 1
    print(f"pass revision code 0x{code:02X}: eight nets reach the read data register of their bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
