#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist from each scan input port to its scan output port.

Usage: scan_chains.py NETLIST [BLOCK_NETLIST ...] [--top NAME] [--json OUT] [--shift-clock PORT]
"""
import argparse
import json
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
# the first register of the synchronizer wrappers, on which no chain may end
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)stage1\$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
LATCH = re.compile(r"^sg13g2_dl[lh]")
CLOCK_MUX = re.compile(r"^sg13g2_mux2")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = {}
        self.assigns = []


# parsing
def tokenize(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def bit_name(name, index=None):
    name = name.rstrip()
    return name if index is None else f"{name}[{index}]"


def expand(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expand(tokens, position, module)
            bits += part
        return bits, position + 1
    if re.match(r"\d*'", token):
        size, value = token.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
        else:
            text = format(int(digits, 8 if base == "o" else 10), "b")
        width = int(size) if size else len(text)
        text = text.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in text], position + 1
    if re.match(r"\d+$", token):
        return [f"1'b{bit}" for bit in format(int(token), "032b")], position + 1

    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [bit_name(name, index) for index in range(first, last + step, step)], position + 5
        return [bit_name(name, first)], position + 3
    msb, lsb = module.widths.get(name.rstrip(), (None, None))
    if msb is None:
        return [bit_name(name)], position
    step = -1 if msb >= lsb else 1
    return [bit_name(name, index) for index in range(msb, lsb + step, step)], position


def parse_netlist(path):
    tokens = tokenize(open(path).read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1].rstrip())
        position = parse_module(tokens, position + 2, module)
        modules[module.name] = module
    return modules


def parse_module(tokens, position, module):
    while tokens[position] != ";":
        position += 1
    position += 1

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].rstrip()
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if keyword in ("input", "output", "inout"):
                        module.ports.append((name, keyword, msb, lsb))
                position += 1
            position += 1
        elif keyword == "assign":
            position += 1
            while True:
                left, position = expand(tokens, position, module)
                if tokens[position] != "=":
                    raise NetlistError(f"{module.name}: assign without '='")
                right, position = expand(tokens, position + 1, module)
                module.assigns += zip(left, right[-len(left):])
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        else:
            position = parse_instance(tokens, position, module)
    return position + 1


def parse_instance(tokens, position, module):
    cell = tokens[position].rstrip()
    position += 1
    if tokens[position] == "#":
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
            if depth == 0 and tokens[position - 1] == ")":
                break
    name = tokens[position].rstrip()
    if tokens[position + 1] != "(":
        raise NetlistError(f"{module.name}: cannot read instance of {cell} near {name}")
    position += 2

    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise NetlistError(f"{module.name}.{name}: connections by order are not read")
        pin = tokens[position + 1].rstrip()
        position += 3
        if tokens[position] == ")":
            pins[pin] = []
            position += 1
            continue
        bits, position = expand(tokens, position, module)
        pins[pin] = bits
        position += 1
    module.instances[name] = (cell, pins)
    return position + 2


# connectivity
class Graph:
    def __init__(self, module, blocks):
        self.module = module
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            bus_pins = set()
            if cell in blocks:
                bus_pins = {port for port, _, msb, _ in blocks[cell].ports if msb is not None}
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and pin not in bus_pins:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if cell in blocks:
                    output = block_direction(blocks[cell], pin) == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in module.assigns:
            self.cells[f"assign {left}"] = ("assign", {"A": right, "X": left})
            self.loads.setdefault(right, []).append((f"assign {left}", "A"))
            self.drivers[left] = (f"assign {left}", "X")

        self.port_bits = {}
        for port, direction, msb, lsb in module.ports:
            if msb is None:
                self.port_bits[port] = direction
            else:
                step = -1 if msb >= lsb else 1
                for index in range(msb, lsb + step, step):
                    self.port_bits[f"{port}[{index}]"] = direction

    def clock_root(self, net, shift_clock, seen=None):
        """Follow a clock net back through buffers, inverters, clock gates and clock multiplexers to a port."""
        seen = seen or set()
        parity = 0
        while True:
            if net in seen:
                return f"loop at {net}", parity
            seen.add(net)
            if self.port_bits.get(net) == "input":
                return net, parity
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven {net}", parity
            cell, pins = self.cells[driver[0]]
            if cell == "assign" or BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                net = pins["A"]
                parity ^= 1
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            elif CLOCK_MUX.match(cell):
                roots = {self.clock_root(pins[pin], shift_clock, set(seen)) for pin in ("A0", "A1")}
                functional = {root for root in roots if root[0] != shift_clock} or roots
                root, inner = sorted(functional)[0]
                return root, parity ^ inner
            else:
                return f"{driver[0]}.{driver[1]}", parity


def block_direction(block, pin):
    base = pin.split("[")[0]
    for port, direction, _, _ in block.ports:
        if port == base:
            return direction
    raise NetlistError(f"{block.name} has no port {base}")


def domain_label(root, parity):
    return root if not parity else f"{root} inverted"


# tracing
class Tracer:
    def __init__(self, modules, shift_clock, scan_in, scan_out):
        self.modules = modules
        self.shift_clock = shift_clock
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.graphs = {}
        self.block_chains = {}

    def graph(self, name):
        if name not in self.graphs:
            blocks = {cell: self.modules[cell] for cell in self.modules if cell != name}
            self.graphs[name] = Graph(self.modules[name], blocks)
        return self.graphs[name]

    def next_stops(self, graph, net):
        """Search forward from a net through buffers, inverters and latches for the next stops of the chain."""
        stops = []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            current, inversions, latches = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if graph.port_bits.get(current) == "output" and current.split("[")[0] == self.scan_out:
                stops.append(("port", current, inversions, latches))
            for name, pin in graph.loads.get(current, []):
                cell, pins = graph.cells[name]
                if cell in self.modules and cell != graph.module.name:
                    if pin.split("[")[0] == self.scan_in:
                        stops.append(("block", (name, pin), inversions, latches))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    stops.append(("flop", name, inversions, latches))
                elif (cell == "assign" or BUFFER.match(cell)) and pin == "A":
                    pending.append((pins["X"], inversions, latches))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins["Y"], inversions + 1, latches))
                elif LATCH.match(cell) and pin == "D":
                    for output, flip in (("Q", 0), ("Q_N", 1)):
                        if output in pins:
                            pending.append((pins[output], inversions + flip, latches + [name]))
        return stops

    def trace(self, module_name, start):
        """Trace one chain of a module from an input port bit, entering blocks by their own chains."""
        graph = self.graph(module_name)
        chain = {"scan_in": start, "scan_out": None, "error": None, "length": 0, "inversions": 0,
                 "cells": [], "latches": [], "domains": []}
        visited = set()
        net = start
        while True:
            stops = self.next_stops(graph, net)
            if not stops:
                return finish(chain, f"ends at net {net} after {counted(chain['length'], 'flop')}")
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                return finish(chain, f"forks at net {net} into {names}")
            kind, target, inversions, latches = stops[0]
            chain["inversions"] += inversions
            for latch in latches:
                cell, pins = graph.cells[latch]
                gate = pins.get("GATE_N", pins.get("GATE"))
                clock = domain_label(*graph.clock_root(gate, self.shift_clock))
                chain["latches"].append({"cell": latch, "after": chain["length"], "clock": clock})

            if kind == "port":
                chain["scan_out"] = target
                return finish(chain, None)

            if target in visited:
                return finish(chain, f"reaches {target} twice")
            visited.add(target)

            if kind == "flop":
                cell, pins = graph.cells[target]
                chain["domains"].append(domain_label(*graph.clock_root(pins["CLK"], self.shift_clock)))
                chain["cells"].append([target, chain["inversions"] % 2])
                chain["length"] += 1
                outputs = [(pins[pin], flip) for pin, flip in (("Q", 0), ("Q_N", 1)) if pins.get(pin)]
                if len(outputs) > 1:
                    outputs = [(net, flip) for net, flip in outputs if self.next_stops(graph, net)]
                if len(outputs) != 1:
                    return finish(chain, f"continues from {len(outputs)} outputs of {target}")
                net, flip = outputs[0]
                chain["inversions"] += flip
                continue

            instance, pin = target
            block, pins = graph.cells[instance]
            inner = self.block_chain(block, pin)
            if inner["error"]:
                return finish(chain, f"enters {instance}.{pin}, whose chain {inner['error']}")
            for latch in inner["latches"]:
                chain["latches"].append(dict(latch, cell=f"{instance}.{latch['cell']}",
                                             after=chain["length"] + latch["after"]))
            block_graph = self.graph(block)
            for domain in inner["domains"]:
                root, _, inverted = domain.partition(" ")
                if block_graph.port_bits.get(root) == "input" and root in pins:
                    outer, outer_parity = graph.clock_root(pins[root], self.shift_clock)
                else:
                    outer, outer_parity = f"{instance}.{root}", 0
                chain["domains"].append(domain_label(outer, outer_parity ^ (inverted == "inverted")))
            chain["cells"].append({"block": block, "instance": instance, "chain": pin,
                                   "parity": chain["inversions"] % 2, "length": inner["length"]})
            chain["length"] += inner["length"]
            chain["inversions"] += inner["inversions"]
            net = pins.get(inner["scan_out"])
            if net is None:
                return finish(chain, f"leaves {instance} by {inner['scan_out']}, which is not connected")

    def block_chain(self, block, port):
        if (block, port) not in self.block_chains:
            self.block_chains[(block, port)] = self.trace(block, port)
        return self.block_chains[(block, port)]


def finish(chain, error):
    chain["error"] = error
    domains = chain["domains"]
    changes = []
    for position in range(1, len(domains)):
        if domains[position] != domains[position - 1]:
            locked = any(latch["after"] == position for latch in chain["latches"])
            changes.append({"after": position, "from": domains[position - 1], "to": domains[position],
                            "lockup": locked})
    chain["changes"] = changes
    runs = []
    for domain in domains:
        if runs and runs[-1][0] == domain:
            runs[-1][1] += 1
        else:
            runs.append([domain, 1])
    chain["domain_runs"] = runs
    return chain


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--json")
    parser.add_argument("--shift-clock", default="core_clk")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args(argv)

    # the first netlist holds the top, the others its blocks
    modules = {}
    top = args.top
    for path in args.netlists:
        try:
            parsed = parse_netlist(path)
        except (NetlistError, IndexError, ValueError, OSError) as error:
            print(f"FAIL cannot read {path}: {error}")
            return 1
        for name, module in parsed.items():
            if name not in modules or module.instances:
                modules[name] = module
        if top is None:
            used = {cell for module in parsed.values() for cell, _ in module.instances.values()}
            roots = [name for name in parsed if name not in used]
            if len(roots) != 1:
                print(f"FAIL {path}: the top module is one of {', '.join(roots) or 'none'}")
                return 1
            top = roots[0]
    if top not in modules:
        print(f"FAIL no module {top}")
        return 1
    for name, module in list(modules.items()):
        if name != top and not module.instances:
            if any(port == args.scan_in for port, _, _, _ in module.ports):
                print(f"FAIL {name} is a black box: give its netlist")
                return 1
            del modules[name]

    tracer = Tracer(modules, args.shift_clock, args.scan_in, args.scan_out)
    graph = tracer.graph(top)
    inputs = scan_ports(graph, "input", args.scan_in)
    if not inputs:
        print(f"FAIL {top} has no {args.scan_in} port")
        return 1

    chains = []
    for start in inputs:
        chain = tracer.trace(top, start)
        expected = start.replace(args.scan_in, args.scan_out, 1)
        if not chain["error"] and chain["scan_out"] != expected:
            chain["error"] = f"ends at {chain['scan_out']}, not {expected}"
        chains.append(chain)

    # every scan flop and block chain exactly once
    failures = []
    flops = [name for name, (cell, _) in graph.cells.items() if SCAN_FLOP.match(cell)]
    reached = Counter(cell[0] for chain in chains for cell in chain["cells"] if isinstance(cell, list))
    entered = Counter((cell["instance"], cell["chain"]) for chain in chains for cell in chain["cells"]
                      if isinstance(cell, dict))
    orphans = [name for name in flops if name not in reached]
    for name, (cell, _) in graph.cells.items():
        if cell in modules and cell != top:
            for port in scan_ports(tracer.graph(cell), "input", args.scan_in):
                if entered[(name, port)] != 1:
                    failures.append(f"{name}.{port} is on {entered[(name, port)]} chains "
                                    f"({tracer.block_chain(cell, port)['length']} flops)")

    print(f"{top}: {len(inputs)} chains, {len(flops)} scan flops of its own")
    for chain in chains:
        changes = chain["changes"]
        polarity = "inverting" if chain["inversions"] % 2 else "not inverting"
        print(f"{chain['scan_in']} -> {chain['scan_out'] or 'nowhere'}: {counted(chain['length'], 'flop')}, "
              f"{counted(chain['inversions'], 'inversion')} ({polarity}), "
              f"{counted(len(chain['latches']), 'lockup latch', 'lockup latches')}, "
              f"{counted(len(changes), 'domain change')}")
        print("  clocks: " + ", ".join(f"{domain} {count}" for domain, count in chain["domain_runs"]))
        for cell in chain["cells"]:
            if isinstance(cell, dict):
                print(f"  through {cell['instance']}.{cell['chain']}: {cell['length']} flops")
        for latch in chain["latches"]:
            print(f"  lockup latch {latch['cell']} on {latch['clock']} after flop {latch['after']}")
        if chain["error"]:
            failures.append(f"{chain['scan_in']} {chain['error']}")
        flops_in_order = [cell[0] for cell in chain["cells"] if isinstance(cell, list)]
        if flops_in_order and isinstance(chain["cells"][-1], list) and SYNCHRONIZER_FIRST_STAGE.search(flops_in_order[-1]):
            failures.append(f"{chain['scan_in']} ends on a synchronizer's first stage, {flops_in_order[-1]}")
        for change in changes:
            if not change["lockup"]:
                failures.append(f"{chain['scan_in']} goes from {change['from']} to {change['to']} "
                                f"after flop {change['after']} without a lockup latch")
    for name, count in reached.items():
        if count > 1:
            failures.append(f"{name} is on {count} chains")
    if orphans:
        failures.append(f"{len(orphans)} scan flops are on no chain, among them {', '.join(orphans[:3])}")

    if args.json:
        summary = {"top": top, "shift_clock": args.shift_clock,
                   "ports": [{"name": name, "direction": direction,
                              "width": 1 if msb is None else abs(msb - lsb) + 1}
                             for name, direction, msb, lsb in graph.module.ports],
                   "clocks": sorted({domain.split(" ")[0] for chain in chains for domain in chain["domains"]}
                                    & set(graph.port_bits)),
                   "chains": [export(chain) for chain in chains],
                   "blocks": {}}
        for (block, port), chain in tracer.block_chains.items():
            summary["blocks"].setdefault(block, {})[port] = export(chain)
        with open(args.json, "w") as out:
            json.dump(summary, out)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan chains: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def counted(number, word, plural=None):
    return f"{number} {word if number == 1 else plural or word + 's'}"


def export(chain):
    keys = ("scan_in", "scan_out", "error", "length", "inversions", "cells")
    record = {key: chain[key] for key in keys}
    record["inverting"] = chain["inversions"] % 2
    record["lockup_latches"] = [latch["cell"] for latch in chain["latches"]]
    record["clocks"] = chain["domain_runs"]
    record["domain_changes"] = len(chain["changes"])
    return record


def scan_ports(graph, direction, base):
    bits = [bit for bit, kind in graph.port_bits.items() if kind == direction and bit.split("[")[0] == base]
    return sorted(bits, key=lambda bit: int(bit[len(base) + 1:-1]) if "[" in bit else 0)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
