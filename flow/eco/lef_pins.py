#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: the macro name, its outline (SIZE) and every pin's name, direction, use
and shapes must be equal.

Usage: lef_pins.py NEW.lef OLD.lef

The antenna figures of a pin follow the wiring inside the block, so they are listed where they differ but are not
part of the comparison. The last line is the verdict, pass or FAIL.
"""
import re
import sys

MACRO = re.compile(r"^MACRO (\S+)\n(.*?)^END \1$", re.S | re.M)
SIZE = re.compile(r"^  SIZE (\S+) BY (\S+) ;$", re.M)
PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1$", re.S | re.M)
ANY_PIN = re.compile(r"^\s*PIN\s", re.M)


class InputError(Exception):
    pass


def read_abstract(path):
    text = open(path).read()
    macros = MACRO.findall(text)
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros, an abstract has one")
    name, body = macros[0]
    sizes = SIZE.findall(body)
    if len(sizes) != 1:
        raise InputError(f"{path}: {len(sizes)} SIZE lines in macro {name}")
    pins = dict(PIN.findall(body))
    if not pins or len(pins) != len(ANY_PIN.findall(body)):
        raise InputError(f"{path}: {len(ANY_PIN.findall(body))} PIN lines, {len(pins)} pins read")
    width, height = (float(value) for value in sizes[0])
    return name, (width, height), pins


def shape(body):
    return [line.strip() for line in body.splitlines() if not line.strip().startswith("ANTENNA")]


def main(new_path, old_path):
    try:
        new_name, new_size, new = read_abstract(new_path)
        old_name, old_size, old = read_abstract(old_path)
    except (OSError, InputError) as error:
        print(f"FAIL {error}")
        return 1

    faults = 0
    if new_name != old_name:
        print(f"  macro {new_name} against {old_name}")
        faults += 1
    if new_size != old_size:
        print(f"  outline {new_size[0]:g} x {new_size[1]:g} um against {old_size[0]:g} x {old_size[1]:g} um")
        faults += 1
    for name in sorted(set(new) ^ set(old)):
        print(f"  pin {name} is in only {'the new' if name in new else 'the reference'} abstract")
        faults += 1
    changed = [name for name in sorted(set(new) & set(old)) if shape(new[name]) != shape(old[name])]
    for name in changed:
        print(f"  pin {name} differs in shape, layer, direction or use")
        faults += 1
    antenna = [name for name in sorted(set(new) & set(old)) if new[name] != old[name] and name not in changed]
    if antenna:
        print(f"  antenna figures differ on {len(antenna)} pins: {' '.join(antenna)}")

    summary = f"{new_name} LEF against {old_path}: outline {new_size[0]:g} x {new_size[1]:g} um, {len(new)} pins"
    if faults:
        print(f"FAIL {summary}, {faults} differences")
        return 1
    print(f"pass {summary}, equal")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
