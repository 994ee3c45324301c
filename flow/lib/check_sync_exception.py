#!/usr/bin/env python3
"""Prove the shift-mode hold exception on the synchronizers' first stages against a stitched netlist.

Usage: check_sync_exception.py SDC NETLIST [BLOCK_NETLIST ...] --liberty LIB [--liberty LIB ...]
       [--top NAME] [--scan-enable PORT]

Every excepted pin must be the functional data pin of a mux-scan flop whose scan enable comes from the scan enable
port through buffers and an even number of inverters only, and whose scan data pin is driven.
"""
import argparse
import itertools
import re
import sys

from scan_chains import Graph, NetlistError, counted, parse_netlist

EXCEPTION_PINS = re.compile(
    r"set\s+(\w+)\s+\[get_pins\s+-of_objects\s+\[get_cells\s+-hierarchical\s+(\S+?)\]\s+"
    r"-filter\s+\"lib_pin_name\s*==\s*(\w+)\"\s*\]")
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIBERTY_PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)")
LIBERTY_TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|\S")
TIE = re.compile(r"^sg13g2_tie")


class CheckError(Exception):
    pass


# constraints
def read_exceptions(path):
    text = "\n".join(line for line in open(path).read().splitlines() if not line.lstrip().startswith("#"))
    exceptions = []
    for match in EXCEPTION_PINS.finditer(text):
        variable, pattern, pin = match.groups()
        if re.search(rf"set_false_path\s+-hold\s+-to\s+\${variable}\b", text):
            if re.search(r"[\[\]{}\\]", pattern):
                raise CheckError(f"{path}: pattern {pattern} has more than * and ?")
            exceptions.append((pattern, pin))
    if not exceptions:
        raise CheckError(f"{path}: no hold exception to pins of get_cells -hierarchical")
    return exceptions


def pattern_regex(pattern):
    parts = {"*": ".*", "?": "."}
    return re.compile("".join(parts.get(char, re.escape(char)) for char in pattern) + r"\Z")


# library
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        if not starts:
            raise CheckError(f"{path}: no cell")
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            body, _, test = text[start:end].partition("test_cell")
            state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
            signals = {}
            for pin, group in LIBERTY_PIN.findall(test):
                signal = re.search(r"signal_type\s*:\s*\"?(\w+)", group)
                if signal:
                    signals.setdefault(signal.group(1), []).append(pin)
            pins = {}
            for pin, group in LIBERTY_PIN.findall(body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", group)
                if re.search(r"\bthree_state\s*:", group):
                    function = None
                pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
            cells[name] = {"pins": pins, "next_state": state.group(1) if state else None, "signals": signals,
                           "follows": follower(pins)}
    return cells


def follower(pins):
    """Input pin and inversion of a cell whose only output repeats one input, as buffers and inverters do."""
    outputs = [function for direction, function in pins.values() if direction == "output"]
    if len(outputs) != 1 or not outputs[0]:
        return None
    names = set(re.findall(r"[A-Za-z_]\w*", outputs[0]))
    if len(names) != 1 or pins.get(next(iter(names)), (None,))[0] != "input":
        return None
    name = names.pop()
    low, high = (evaluate(outputs[0], {name: value}) for value in (False, True))
    return (name, high is False) if low != high else None


def evaluate(expression, values):
    tokens = LIBERTY_TOKEN.findall(expression)
    position = 0

    def following():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"cannot read function {expression}")
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return not factor()
        if token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"cannot read function {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"cannot read function {expression}")
        while following() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = factor()
        while following() == "^":
            take()
            value = factor() != value
        return value

    def both():
        value = exclusive()
        while following() not in (None, ")", "+", "|"):
            if following() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while following() in ("+", "|"):
            take()
            value = both() or value
        return value

    value = either()
    if position != len(tokens):
        raise CheckError(f"cannot read function {expression}")
    return value


def scan_pins(cell_name, library, data_pin):
    """Scan enable and scan data pins of a mux-scan flop, or why the cell is not one."""
    cell = library.get(cell_name)
    if cell is None:
        return None, f"{cell_name} is in no Liberty"
    enables = cell["signals"].get("test_scan_enable", [])
    inputs = cell["signals"].get("test_scan_in", [])
    if len(enables) != 1 or len(inputs) != 1 or not cell["next_state"]:
        return None, f"{cell_name} is not a scan flop"
    enable, scan_data = enables[0], inputs[0]
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", cell["next_state"])) | {enable, scan_data, data_pin})
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        selected = scan_data if values[enable] else data_pin
        if evaluate(cell["next_state"], values) != values[selected]:
            return None, f"{cell_name} does not load {scan_data} with {enable} at 1 and {data_pin} with it at 0"
    return (enable, scan_data), None


# connectivity
class Design:
    def __init__(self, modules, top, library):
        self.modules = modules
        self.top = top
        self.library = library
        self.graphs = {}

    def graph(self, name):
        if name not in self.graphs:
            blocks = {cell: module for cell, module in self.modules.items() if cell != name}
            self.graphs[name] = Graph(self.modules[name], blocks)
        return self.graphs[name]

    def leaves(self, module=None, path=()):
        """Leaf instances below a module, with the path of block instances above each."""
        graph = self.graph(module or self.top)
        for name, (cell, pins) in graph.cells.items():
            if cell == "assign":
                continue
            if cell in self.modules:
                yield from self.leaves(cell, path + ((name, cell),))
            else:
                yield path, name, cell, pins

    def source(self, path, net):
        """Follow a net back through buffers, inverters and block edges to the driver that is none of them."""
        path = list(path)
        inversions = 0
        steps = 0
        seen = set()
        while True:
            if (tuple(path), net) in seen:
                return f"a loop at {net}", inversions, steps
            seen.add((tuple(path), net))
            if net.startswith("1'b"):
                return f"constant {net[3:]}", inversions, steps
            module = path[-1][1] if path else self.top
            graph = self.graph(module)
            if graph.port_bits.get(net) == "input":
                if not path:
                    return f"port {net}", inversions, steps
                instance, _ = path.pop()
                outer = self.graph(path[-1][1] if path else self.top)
                port = net
                net = outer.cells[instance][1].get(port)
                if net is None:
                    return f"open pin {name_of(path, instance)}/{port}", inversions, steps
                continue
            driver = graph.drivers.get(net)
            if driver is None:
                return f"undriven net {net}", inversions, steps
            instance, pin = driver
            cell, pins = graph.cells[instance]
            follows = self.library[cell]["follows"] if cell in self.library else None
            if cell == "assign":
                net = pins["A"]
            elif follows and follows[0] in pins:
                net = pins[follows[0]]
                inversions += follows[1]
            elif cell in self.modules:
                path.append((instance, cell))
                net = pin
                continue
            else:
                return f"{cell} {name_of(path, instance)}/{pin}", inversions, steps
            steps += 1


def name_of(path, instance):
    return "/".join([part.lstrip("\\") for part, _ in path] + [instance.lstrip("\\")])


# proof
def check(design, library, pattern, data_pin, scan_enable):
    matcher = pattern_regex(pattern)
    results = []
    for path, instance, cell, pins in design.leaves():
        if not matcher.match(instance.lstrip("\\")):
            continue
        name = name_of(path, instance)
        if data_pin not in library[cell]["pins"]:
            continue

        faults = []
        scan, fault = scan_pins(cell, library, data_pin)
        if fault:
            results.append((path, name, cell, fault))
            continue
        enable_pin, scan_data_pin = scan

        enable_net = pins.get(enable_pin)
        if enable_net is None:
            faults.append(f"{enable_pin} open")
            enable = "open"
        else:
            root, inversions, steps = design.source(path, enable_net)
            enable = f"{enable_pin} from {root}"
            if steps:
                enable += f" through {counted(steps, 'cell')}, {counted(inversions, 'inversion')}"
            if root != f"port {scan_enable}":
                faults.append(f"{enable_pin} is not driven from {scan_enable}")
            elif inversions % 2:
                faults.append(f"{enable_pin} is {scan_enable} inverted")

        scan_net = pins.get(scan_data_pin)
        if scan_net is None:
            faults.append(f"{scan_data_pin} open")
            scan_data = "open"
        else:
            root, inversions, steps = design.source(path, scan_net)
            scan_data = f"{scan_data_pin} from {root}"
            if root.startswith(("constant", "undriven", "open", "a loop")) or TIE.match(root):
                faults.append(f"{scan_data_pin} is not driven")
        results.append((path, name, cell, "; ".join(faults) or None, enable, scan_data))
    return results


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args(argv)

    try:
        exceptions = read_exceptions(args.sdc)
        library = read_liberty(args.liberty)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1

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
    modules = {name: module for name, module in modules.items() if module.instances}
    unknown = {cell for module in modules.values() for cell, _ in module.instances.values()} - set(modules) - set(library)
    if unknown:
        print(f"FAIL cells in no netlist or Liberty: {', '.join(sorted(unknown))}")
        return 1
    if not any(port == args.scan_enable and direction == "input" for port, direction, _, _ in modules[top].ports):
        print(f"FAIL {top} has no input {args.scan_enable}")
        return 1

    design = Design(modules, top, library)
    failures = 0
    total = 0
    for pattern, data_pin in exceptions:
        try:
            results = check(design, library, pattern, data_pin, args.scan_enable)
        except (CheckError, NetlistError, KeyError) as error:
            print(f"FAIL cannot check {pattern}: {error}")
            return 1
        levels = {}
        for result in results:
            path, name, cell, fault = result[:4]
            level = "/".join(part.lstrip("\\") for part, _ in path) or top
            levels[level] = levels.get(level, 0) + 1
            details = ", ".join(result[4:]) if len(result) > 4 else ""
            print(f"{'FAIL' if fault else 'PASS'} {name}/{data_pin} {cell}: {fault or details}")
            if fault and details:
                print(f"     {details}")
            failures += bool(fault)
        total += len(results)
        print(f"{pattern} {data_pin}: {counted(len(results), 'excepted pin')}"
              + "".join(f", {count} in {level}" for level, count in levels.items()))
        if not results:
            print(f"FAIL no pin matches {pattern} {data_pin}")
            failures += 1

    print(f"sync exception: {'FAIL' if failures else 'PASS'}, {counted(total, 'excepted pin')}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
