#!/usr/bin/env python3
"""Copy the fan-in cones of new registers from a synthesized netlist into a Tcl list for the ECO script.

Usage: cones.py NEW_NETLIST OLD_NETLIST OUT.tcl --register PATTERN ... [--reset-like REGISTER=NEIGHBOUR ...]
                [--chains CHAINS.json --chain-clock CLOCK]

A register of the new netlist whose name matches a pattern and that the old netlist lacks is new. Its D cone is
traced back to registers, input ports and tie cells. A leaf register must exist in the old netlist or be new itself.
Each register's reset must be the net that resets its named neighbour in the new netlist, so that the ECO can share
the neighbour's reset net in the layout. Buffers of the new netlist are left out of the copies, since the layout
repairs the new nets for its own wires. With --chains, the pairs of neighbouring flops of one clock in each chain of
the old netlist are listed, where new flops can be stitched in.
"""
import json
import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
REGISTER_CELLS = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
BUFFER_CELLS = re.compile(r"^sg13g2_buf_\d+$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        for direction, high, low, name in PORT.findall(text):
            name = clean(name)
            if direction != "input":
                continue
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.inputs.add(f"{name}[{bit}]")
            else:
                self.inputs.add(name)
        for master, instance, body in STATEMENT.findall(text):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
            instance = clean(instance)
            self.cells[instance] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
        if not self.cells:
            raise SystemExit(f"cones.py: no cells in {path}")
        self.registers = {register_name(name): name for name, (master, _) in self.cells.items()
                          if REGISTER_CELLS.match(master)}

    def resolve(self, net):
        """The net behind any buffers."""
        while net in self.driver:
            cell, _ = self.driver[net]
            master, pins = self.cells[cell]
            if not BUFFER_CELLS.match(master):
                break
            net = pins["A"]
        return net


def chain_pairs(path, clock):
    """Neighbouring flops of one clock in the block's own chains (those that enter no block)."""
    chains = json.load(open(path))["chains"]
    found = []
    for chain in chains:
        if chain["error"]:
            raise SystemExit(f"cones.py: chain {chain['scan_in']}: {chain['error']}")
        if any(isinstance(cell, dict) for cell in chain["cells"]):
            continue
        names = [clean(cell[0]) for cell in chain["cells"]]
        pairs = []
        start = 0
        for domain, count in chain["clocks"]:
            if domain == clock:
                pairs += list(zip(names[start:start + count - 1], names[start + 1:start + count]))
            start += count
        if start != len(names):
            raise SystemExit(f"cones.py: chain {chain['scan_in']} has {len(names)} cells, its clocks count {start}")
        if pairs:
            found.append((chain["scan_in"], chain["length"], pairs))
    if not found:
        raise SystemExit(f"cones.py: no chain in {path} has neighbouring {clock} flops")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new")
    parser.add_argument("old")
    parser.add_argument("out")
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--reset-like", action="append", default=[])
    parser.add_argument("--chains")
    parser.add_argument("--chain-clock", default="core_clk")
    args = parser.parse_args()

    new = Netlist(args.new)
    old = Netlist(args.old)
    added = sorted(name for name in new.registers
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.register))
    for pattern in args.register:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in added):
            raise SystemExit(f"cones.py: no register of the new netlist matches {pattern}")
    for name in added:
        if name in old.registers:
            raise SystemExit(f"cones.py: {name} is in the old netlist too")

    neighbours = dict(item.split("=", 1) for item in args.reset_like)
    lines = []
    cells = []
    leaves = set()
    seen = set()
    for name in added:
        instance = new.registers[name]
        master, pins = new.cells[instance]
        if master != "sg13g2_dfrbpq_1":
            raise SystemExit(f"cones.py: {name} is a {master}, not a plain register")
        neighbour = next((value for key, value in neighbours.items() if fnmatch.fnmatchcase(name, key)), None)
        if neighbour is None or neighbour not in new.registers or neighbour not in old.registers:
            raise SystemExit(f"cones.py: {name} has no neighbour register in both netlists")
        neighbour_pins = new.cells[new.registers[neighbour]][1]
        if neighbour_pins["RESET_B"] != pins["RESET_B"] or neighbour_pins["CLK"] != pins["CLK"]:
            raise SystemExit(f"cones.py: {name} and {neighbour} differ in clock or reset")
        data = new.resolve(pins["D"])
        lines.append(f"  {{{{{name}}} {{{instance}}} {{{pins['Q']}}} {{{data}}} {{{old.registers[neighbour]}}}}}")

        pending = [data]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new.inputs:
                leaves.add(("port", net))
                continue
            if net not in new.driver:
                raise SystemExit(f"cones.py: net {net} in the cone of {name} has no driver")
            cell, pin = new.driver[net]
            cell_master, cell_pins = new.cells[cell]
            if REGISTER_CELLS.match(cell_master):
                leaf = register_name(cell)
                if leaf not in old.registers and leaf not in added:
                    raise SystemExit(f"cones.py: the cone of {name} reaches {leaf}, which is neither old nor new")
                if leaf in old.registers:
                    if old.cells[old.registers[leaf]][1].get(pin) is None:
                        raise SystemExit(f"cones.py: {leaf} has no pin {pin} in the old netlist")
                    leaves.add(("register", net, old.registers[leaf], pin))
                continue
            cell_pins = {pin: (value if pin in OUTPUT_PINS else new.resolve(value)) for pin, value in cell_pins.items()}
            cells.append((cell, cell_master, cell_pins))
            for input_pin, input_net in cell_pins.items():
                if input_pin not in OUTPUT_PINS:
                    pending.append(input_net)

    with open(args.out, "w") as out:
        out.write("# generated by flow/eco/cones.py from the patched RTL's netlist; do not edit\n")
        out.write("set eco_registers {\n" + "\n".join(lines) + "\n}\n")
        out.write("set eco_cone_cells {\n")
        for cell, master, pins in sorted(cells):
            pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{cell} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for leaf in sorted(leaves):
            out.write("  {" + " ".join(f"{{{item}}}" for item in leaf) + "}\n")
        out.write("}\n")
        if args.chains:
            out.write("set eco_chain_pairs {\n")
            for index, length, pairs in chain_pairs(args.chains, args.chain_clock):
                out.write(f"  {{{index} {length}}} {{\n")
                for first, second in pairs:
                    out.write(f"    {{{{{first}}} {{{second}}}}}\n")
                out.write("  }\n")
            out.write("}\n")
    print(f"cones: {len(added)} new registers, {len(cells)} cone cells, {len(leaves)} leaves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
