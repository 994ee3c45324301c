#!/usr/bin/env python3
"""Reset domains of a synthesized gate-level netlist.

The script reads a flat or hierarchical structural Verilog netlist and the Liberty files of its cells, finds the
asynchronous reset and set pins of every register, traces each back through combinational cells to its roots, and
applies two rules (Specification, Resets):

1. A register with an asynchronous reset samples, in the combinational cone of its data pins, no register, port or
   block output that a reset outside its own roots changes at once. The first stage of a named synchronizer is the
   one exception, and only if its output feeds one register's data pin and nothing else.
2. No register with an asynchronous reset or set, and no reset root, reaches an input of a named macro through
   combinational cells alone (the macro's clock pins are left out).

Roots are the input ports in a reset cone that are not declared static, and the registers that drive a reset cone
other than as a stage of a reset synchronizer (a register whose data pin is tied high, or is the output of such a
stage). A block instance (a cell that Liberty gives no function) is a source whose outputs change with the roots of
its reset pins.

Every line of the netlist must parse and every cell must be in the Liberty files; anything else stops the check with
exit status 2. Violations give exit status 1, a clean netlist 0.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------------------------------------------
# Liberty


def _liberty_groups(text):
    """Yields (kind, name, body) of every top-level cell group, with the body as text."""
    pos = 0
    cell_re = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    while True:
        m = cell_re.search(text, pos)
        if not m:
            return
        depth = 1
        i = m.end()
        while depth and i < len(text):
            c = text[i]
            if c == '{':
                depth += 1
            elif c == '}':
                depth -= 1
            i += 1
        if depth:
            raise CheckError(f"liberty: cell {m.group(1)} is not closed")
        yield m.group(1), text[m.end():i - 1]
        pos = i


def _subgroups(body, kinds):
    """Groups of the given kinds at the first level of body: (kind, args, body)."""
    out = []
    depth = 0
    i = 0
    head_re = re.compile(r'\b(' + '|'.join(kinds) + r')\s*\(([^)]*)\)\s*\{')
    while i < len(body):
        if depth == 0:
            m = head_re.match(body, i)
            if m and (i == 0 or not (body[i - 1].isalnum() or body[i - 1] == '_')):
                j = m.end()
                d = 1
                while d and j < len(body):
                    if body[j] == '{':
                        d += 1
                    elif body[j] == '}':
                        d -= 1
                    j += 1
                out.append((m.group(1), m.group(2).strip().strip('"'), body[m.end():j - 1]))
                i = j
                continue
        c = body[i]
        if c == '{':
            depth += 1
        elif c == '}':
            depth -= 1
        i += 1
    return out


def _attribute(body, name):
    m = re.search(r'\b' + name + r'\s*:\s*("([^"]*)"|[^;\s]+)\s*;', body)
    if not m:
        return None
    return m.group(2) if m.group(2) is not None else m.group(1)


def _names(expression):
    return set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression or ''))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.kind = 'comb'          # comb, seq, gate (integrated clock gate), block (no function), const
        self.async_pins = set()
        self.data_pins = set()
        self.clock_pins = set()
        self.const_value = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = text.replace('\\\n', ' ')
        for name, body in _liberty_groups(text):
            cell = Cell(name)
            functions = {}
            for kind, args, pin_body in _subgroups(body, ['pin', 'bus', 'pg_pin']):
                if kind == 'pg_pin':
                    continue
                direction = _attribute(pin_body, 'direction')
                for pin in [a.strip().strip('"') for a in args.split(',')]:
                    if direction == 'input':
                        cell.inputs.add(pin)
                    elif direction in ('output', 'inout'):
                        cell.outputs.add(pin)
                    if _attribute(pin_body, 'clock') == 'true':
                        cell.clock_pins.add(pin)
                    function = _attribute(pin_body, 'function')
                    if function is not None:
                        functions[pin] = function
            sequential = _subgroups(body, ['ff', 'latch', 'ff_bank', 'latch_bank', 'statetable'])
            if _attribute(body, 'clock_gating_integrated_cell') is not None:
                cell.kind = 'gate'
            elif sequential:
                cell.kind = 'seq'
                for kind, _, seq_body in sequential:
                    if kind in ('ff', 'ff_bank'):
                        cell.clock_pins |= _names(_attribute(seq_body, 'clocked_on'))
                        cell.data_pins |= _names(_attribute(seq_body, 'next_state'))
                    elif kind in ('latch', 'latch_bank'):
                        cell.clock_pins |= _names(_attribute(seq_body, 'enable'))
                        cell.data_pins |= _names(_attribute(seq_body, 'data_in'))
                    else:
                        raise CheckError(f"liberty: cell {name} has a state table, which this check does not read")
                    cell.async_pins |= _names(_attribute(seq_body, 'clear'))
                    cell.async_pins |= _names(_attribute(seq_body, 'preset'))
                cell.data_pins &= cell.inputs
                cell.async_pins &= cell.inputs
                cell.clock_pins &= cell.inputs
            elif cell.outputs and all(pin in functions for pin in cell.outputs):
                if not cell.inputs and all(functions[p].strip() in ('0', '1') for p in cell.outputs):
                    cell.kind = 'const'
                    cell.const_value = {p: functions[p].strip() for p in cell.outputs}
                else:
                    cell.kind = 'comb'
            else:
                cell.kind = 'block'
            cells[name] = cell
    return cells


# ---------------------------------------------------------------------------------------------------------------
# structural Verilog


TOKEN_RE = re.compile(r"""
    (?P<ws>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.X)


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = []
    pos = 0
    line = 1
    while pos < len(text):
        m = TOKEN_RE.match(text, pos)
        if not m:
            raise CheckError(f"netlist: cannot read line {line}: {text[pos:pos + 40]!r}")
        kind = m.lastgroup
        value = m.group(kind)
        line += value.count('\n')
        if kind != 'ws':
            if kind == 'escaped':
                value = value[1:]
                kind = 'ident'
            tokens.append((kind, value, line))
        pos = m.end()
    return tokens


def _const_bits(literal):
    m = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", literal)
    if not m:
        return [f"1'b{b}" for b in format(int(literal), 'b')]
    width = int(m.group(1)) if m.group(1) else 32
    base = m.group(2).lower()
    digits = m.group(3).replace('_', '').lower()
    if base == 'b':
        bits = list(digits)
    elif base == 'h':
        bits = []
        for d in digits:
            bits += list('xxxx' if d == 'x' else 'zzzz' if d in 'z?' else format(int(d, 16), '04b'))
    elif base == 'o':
        bits = []
        for d in digits:
            bits += list('xxx' if d == 'x' else 'zzz' if d in 'z?' else format(int(d, 8), '03b'))
    else:
        if any(d in 'xz?' for d in digits):
            bits = ['x'] * width
        else:
            bits = list(format(int(digits), 'b'))
    if len(bits) < width:
        bits = ['0'] * (width - len(bits)) + bits
    bits = bits[-width:]
    return [f"1'b{b}" for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}        # name -> list of bit names, msb first
        self.instances = []     # (cell, name, {pin: [bits]})
        self.assigns = []       # (lhs bits, rhs bits)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.i = 0

    def peek(self, k=0):
        return self.tokens[self.i + k] if self.i + k < len(self.tokens) else (None, None, -1)

    def take(self, value=None):
        tok = self.peek()
        if tok[0] is None:
            raise CheckError("netlist: unexpected end of file")
        if value is not None and tok[1] != value:
            raise CheckError(f"netlist: line {tok[2]}: expected {value!r}, found {tok[1]!r}")
        self.i += 1
        return tok

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            self.take('module')
            module = self.module()
            modules[module.name] = module
        return modules

    def range(self):
        self.take('[')
        msb = int(self.take()[1])
        self.take(':')
        lsb = int(self.take()[1])
        self.take(']')
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                tok = self.take()
                if tok[1] != ',':
                    module.ports.append(tok[1])
            self.take(')')
        self.take(';')
        while True:
            tok = self.peek()
            if tok[1] == 'endmodule':
                self.take()
                return module
            if tok[1] in ('input', 'output', 'inout', 'wire'):
                self.take()
                indices = self.range() if self.peek()[1] == '[' else None
                while True:
                    name = self.take()[1]
                    module.widths[name] = [f"{name}[{k}]" for k in indices] if indices is not None else [name]
                    if tok[1] != 'wire':
                        module.directions[name] = tok[1]
                    if self.peek()[1] == ',':
                        self.take(',')
                        continue
                    self.take(';')
                    break
            elif tok[1] == 'assign':
                self.take()
                lhs = self.expression(module)
                self.take('=')
                rhs = self.expression(module)
                self.take(';')
                if len(lhs) != len(rhs):
                    raise CheckError(f"netlist: line {tok[2]}: assign of {len(rhs)} bits to {len(lhs)}")
                module.assigns.append((lhs, rhs))
            elif tok[0] == 'ident':
                cell = self.take()[1]
                if self.peek()[1] == '#':
                    raise CheckError(f"netlist: line {tok[2]}: parameters on instance of {cell}")
                name = self.take()[1]
                self.take('(')
                pins = {}
                while self.peek()[1] != ')':
                    self.take('.')
                    pin = self.take()[1]
                    self.take('(')
                    pins[pin] = self.expression(module) if self.peek()[1] != ')' else []
                    self.take(')')
                    if self.peek()[1] == ',':
                        self.take(',')
                self.take(')')
                self.take(';')
                module.instances.append((cell, name, pins))
            else:
                raise CheckError(f"netlist: line {tok[2]}: cannot read {tok[1]!r}")

    def expression(self, module):
        tok = self.peek()
        if tok[1] == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if tok[0] == 'number':
            self.take()
            return _const_bits(tok[1])
        if tok[0] == 'ident':
            name = self.take()[1]
            if self.peek()[1] == '[':
                self.take('[')
                first = int(self.take()[1])
                if self.peek()[1] == ':':
                    self.take(':')
                    second = int(self.take()[1])
                    self.take(']')
                    step = -1 if first >= second else 1
                    return [f"{name}[{k}]" for k in range(first, second + step, step)]
                self.take(']')
                return [f"{name}[{first}]"]
            if name in module.widths:
                return list(module.widths[name])
            return [name]
        raise CheckError(f"netlist: line {tok[2]}: cannot read expression at {tok[1]!r}")


# ---------------------------------------------------------------------------------------------------------------
# flat graph


class Design:
    def __init__(self, modules, top, cells):
        self.cells = cells
        self.top = modules[top]
        self.driver = {}          # net -> (instance, pin) or ('port', name) or ('const', value)
        self.loads = defaultdict(list)
        self.instances = {}       # instance -> (cell, {pin: [nets]})
        self.alias = {}
        self._flatten(modules, self.top, '', {})
        for name, direction in self.top.directions.items():
            if direction == 'input':
                for bit in self.top.widths[name]:
                    self._drive(self.net(bit), ('port', bit))
        for inst, (cell_name, pins) in self.instances.items():
            cell = cells[cell_name]
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if net.startswith("1'b"):
                        continue
                    if pin in cell.outputs:
                        if cell.kind == 'const':
                            self._drive(net, ('const', cell.const_value[pin]))
                        else:
                            self._drive(net, (inst, pin))
                    else:
                        self.loads[net].append((inst, pin))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise CheckError(f"netlist: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def _flatten(self, modules, module, prefix, bindings):
        def local(bit):
            if bit.startswith("1'b"):
                return bit
            return bindings.get(bit, prefix + bit)

        for lhs, rhs in module.assigns:
            for a, b in zip(lhs, rhs):
                a, b = self.net(local(a)), local(b)
                if b.startswith("1'b"):
                    self._drive(a, ('const', b[3:]))
                elif a != self.net(b):
                    self.alias[a] = self.net(b)
        for cell, name, pins in module.instances:
            if cell in modules:
                sub = modules[cell]
                sub_bindings = {}
                for pin, nets in pins.items():
                    formal = sub.widths.get(pin)
                    if formal is None or len(formal) != len(nets):
                        raise CheckError(f"netlist: instance {prefix}{name} of {cell}: pin {pin} does not match")
                    for f, n in zip(formal, nets):
                        sub_bindings[f] = local(n)
                self._flatten(modules, sub, f"{prefix}{name}.", sub_bindings)
                continue
            if cell not in self.cells:
                raise CheckError(f"netlist: cell {cell} of instance {prefix}{name} is in no Liberty file")
            self.instances[prefix + name] = (cell, {p: [local(n) for n in nets] for p, nets in pins.items()})
        # aliases first, then nets of instances resolve through them
        for inst, (cell, pins) in list(self.instances.items()):
            self.instances[inst] = (cell, {p: [self.net(n) if not n.startswith("1'b") else n for n in nets]
                                           for p, nets in pins.items()})


def register_name(instance):
    return instance.split('$')[0]


class Check:
    def __init__(self, design, static, first_stages, macros, macro_clocks):
        self.d = design
        self.static = set(static)
        self.first_stage_patterns = first_stages
        self.macro_patterns = macros
        self.macro_clocks = set(macro_clocks)
        self._roots = {}
        self.reset_roots = set()

    def cell(self, inst):
        return self.d.cells[self.d.instances[inst][0]]

    def pins(self, inst):
        return self.d.instances[inst][1]

    def pin_nets(self, inst, names):
        out = []
        for pin in names:
            out += self.pins(inst).get(pin, [])
        return out

    def is_reset_stage(self, inst, seen=None):
        cell = self.cell(inst)
        if cell.kind != 'seq' or not cell.async_pins:
            return False
        seen = seen or set()
        if inst in seen:
            return False
        seen.add(inst)
        for net in self.pin_nets(inst, cell.data_pins):
            driver = self.d.driver.get(net) if not net.startswith("1'b") else ('const', net[3:])
            if driver is None:
                return False
            if driver[0] == 'const':
                if driver[1] != '1':
                    return False
                continue
            if driver[0] == 'port' or not self.is_reset_stage(driver[0], seen):
                return False
        return True

    def roots(self, net, trail=()):
        """Roots of a net in a reset cone."""
        if net.startswith("1'b"):
            return frozenset()
        if net in self._roots:
            return self._roots[net]
        if net in trail:
            raise CheckError(f"reset cone of {trail[0]} has a combinational loop at {net}")
        driver = self.d.driver.get(net)
        if driver is None:
            raise CheckError(f"net {net} in a reset cone has no driver")
        kind = driver[0]
        if kind == 'const':
            result = frozenset()
        elif kind == 'port':
            result = frozenset() if self.port_name(driver[1]) in self.static else frozenset([driver[1]])
        else:
            inst, pin = driver
            cell = self.cell(inst)
            if cell.kind == 'comb':
                result = frozenset()
                for in_net in self.pin_nets(inst, cell.inputs):
                    result |= self.roots(in_net, trail + (net,))
            elif cell.kind == 'seq' and self.is_reset_stage(inst):
                result = self.register_roots(inst)
            elif cell.kind == 'seq':
                result = frozenset([register_name(inst)])
            else:
                result = frozenset([f"{inst}/{pin}"])
        self._roots[net] = result
        return result

    @staticmethod
    def port_name(bit):
        return bit.split('[')[0]

    def register_roots(self, inst):
        cell = self.cell(inst)
        result = frozenset()
        for net in self.pin_nets(inst, cell.async_pins):
            result |= self.roots(net)
        return result

    def cone(self, nets):
        """Sources in the combinational fan-in of nets: (kind, name, instance or None)."""
        sources = set()
        stack = [n for n in nets if not n.startswith("1'b")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.d.driver.get(net)
            if driver is None:
                raise CheckError(f"net {net} has no driver")
            if driver[0] == 'const':
                continue
            if driver[0] == 'port':
                sources.add(('port', driver[1], None))
                continue
            inst, pin = driver
            cell = self.cell(inst)
            if cell.kind == 'comb':
                stack += [n for n in self.pin_nets(inst, cell.inputs) if not n.startswith("1'b")]
            elif cell.kind == 'seq':
                sources.add(('register', register_name(inst), inst))
            elif cell.kind == 'gate':
                sources.add(('clock gate', inst, inst))
            else:
                sources.add(('block', f"{inst}/{pin}", inst))
        return sources

    def changes(self, source):
        """The roots that change a source at once."""
        kind, name, inst = source
        if kind == 'register':
            return self.register_roots(inst)
        if kind == 'port':
            return frozenset([name]) if name in self.reset_roots else frozenset()
        if kind == 'block':
            cell = self.cell(inst)
            if cell.async_pins:
                return self.register_roots(inst)
            result = frozenset()
            for pin in self.block_reset_pins(inst):
                for net in self.pins(inst)[pin]:
                    result |= self.roots(net)
            return result
        return frozenset()

    def block_reset_pins(self, inst):
        return [p for p in self.pins(inst) if re.fullmatch(r'(.*_)?rst_n|(.*_)?reset_n|RESET_B|RST_N', p)
                and p in self.cell(inst).inputs]

    def run(self):
        registers = [i for i in self.d.instances if self.cell(i).kind == 'seq']
        if not registers:
            raise CheckError("the netlist has no registers")
        for inst in registers:
            self.reset_roots |= self.register_roots(inst)
        for inst in self.d.instances:
            if self.cell(inst).kind == 'block':
                for pin in self.block_reset_pins(inst):
                    for net in self.pins(inst)[pin]:
                        self.reset_roots |= self.roots(net)
        violations = []
        first_stages = 0
        async_registers = 0
        for inst in sorted(registers):
            own = self.register_roots(inst)
            if not own:
                continue
            async_registers += 1
            name = register_name(inst)
            if any(fnmatch.fnmatchcase(name, p) for p in self.first_stage_patterns):
                q_nets = self.pin_nets(inst, self.cell(inst).outputs)
                loads = [load for n in q_nets for load in self.d.loads.get(n, [])]
                if len(loads) == 1 and self.cell(loads[0][0]).kind == 'seq' and \
                        loads[0][1] in self.cell(loads[0][0]).data_pins:
                    first_stages += 1
                    continue
                violations.append(('1', name, f"named as a synchronizer's first stage, but its output reaches "
                                              f"{len(loads)} loads"))
                continue
            for source in self.cone(self.pin_nets(inst, self.cell(inst).data_pins)):
                extra = self.changes(source) - own
                if extra:
                    violations.append(('1', name, f"samples {source[0]} {source[1]}, which "
                                                  f"{', '.join(sorted(extra))} changes at once; its own reset roots "
                                                  f"are {', '.join(sorted(own))}"))
        macros = [i for i in self.d.instances if any(fnmatch.fnmatchcase(i, p) for p in self.macro_patterns)]
        if len(macros) != len(self.macro_patterns):
            raise CheckError(f"macro patterns {self.macro_patterns} match {len(macros)} instances: {macros}")
        macro_pins = 0
        for inst in macros:
            cell = self.cell(inst)
            for pin in sorted(cell.inputs - self.macro_clocks):
                macro_pins += 1
                for source in self.cone(self.pins(inst).get(pin, [])):
                    changed = self.changes(source)
                    if changed:
                        violations.append(('2', f"{inst}/{pin}", f"is driven through combinational cells from "
                                                                 f"{source[0]} {source[1]}, which "
                                                                 f"{', '.join(sorted(changed))} changes at once"))
        return {
            'registers': len(registers),
            'async_registers': async_registers,
            'first_stages': first_stages,
            'roots': sorted(self.reset_roots),
            'macros': macros,
            'macro_pins': macro_pins,
            'violations': violations,
        }


def group(violations):
    """One line for the bits of a bus that break a rule on the same source."""
    def base(text):
        return re.sub(r'\[\d+\]', '[*]', text)
    grouped = defaultdict(int)
    order = []
    for rule, name, text in violations:
        key = (rule, base(name), base(text))
        if key not in grouped:
            order.append(key)
        grouped[key] += 1
    return [(key, grouped[key]) for key in order]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', required=True, help='Liberty file of cells and blocks')
    parser.add_argument('--static', action='append', default=[], help='input port held static, such as a test mode')
    parser.add_argument('--first-stage', action='append', default=[],
                        help="register name pattern of a synchronizer's first stage")
    parser.add_argument('--macro', action='append', default=[], help='instance pattern of a macro for rule 2')
    parser.add_argument('--macro-clock', action='append', default=[], help="a macro's clock pin, left out of rule 2")
    parser.add_argument('--show', type=int, default=40, help='violation lines to print')
    args = parser.parse_args(argv)
    try:
        cells = read_liberty(args.liberty)
        with open(args.netlist) as handle:
            modules = Parser(tokenize(handle.read())).modules()
        if args.top not in modules:
            raise CheckError(f"netlist: no module {args.top}")
        design = Design(modules, args.top, cells)
        for port in args.static:
            if port not in design.top.directions:
                raise CheckError(f"static port {port} is not a port of {args.top}")
        result = Check(design, args.static, args.first_stage, args.macro, args.macro_clock).run()
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL reset domains: {error}")
        return 2
    print(f"reset domains: {result['registers']} registers, {result['async_registers']} with an asynchronous "
          f"reset, {result['first_stages']} synchronizer first stages")
    print(f"reset domains: roots {', '.join(result['roots'])}")
    print(f"reset domains: {result['macro_pins']} input pins of {', '.join(result['macros'])}")
    violations = result['violations']
    if not violations:
        print("pass reset domains: rules 1 and 2 hold")
        return 0
    lines = group(violations)
    for (rule, name, text), count in lines[:args.show]:
        bits = f" ({count} alike)" if count > 1 else ""
        print(f"rule {rule}: {name}{bits} {text}")
    if len(lines) > args.show:
        print(f"... {len(lines) - args.show} more lines")
    counts = defaultdict(int)
    for rule, _, _ in violations:
        counts[rule] += 1
    print(f"FAIL reset domains: {counts['1']} violations of rule 1, {counts['2']} of rule 2")
    return 1


if __name__ == '__main__':
    sys.exit(main())
