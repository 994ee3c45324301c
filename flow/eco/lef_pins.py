#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts of one block: names, directions, uses and shapes must be equal.

Usage: lef_pins.py NEW.lef OLD.lef

The antenna figures of a pin follow the wiring inside the block, so they are listed where they differ but are not
part of the comparison.
"""
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1$", re.S | re.M)


def pins(path):
    found = {name: body for name, body in PIN.findall(open(path).read())}
    if not found:
        raise SystemExit(f"FAIL no PIN in {path}")
    return found


def shape(body):
    return [line.strip() for line in body.splitlines() if not line.strip().startswith("ANTENNA")]


def main(new_path, old_path):
    new, old = pins(new_path), pins(old_path)
    faults = sorted(set(new) ^ set(old))
    for name in faults:
        print(f"FAIL pin {name} is in only one abstract")
    changed = [name for name in sorted(set(new) & set(old)) if shape(new[name]) != shape(old[name])]
    for name in changed:
        print(f"FAIL pin {name} differs in shape, layer, direction or use")
    antenna = [name for name in sorted(set(new) & set(old)) if new[name] != old[name] and name not in changed]
    if antenna:
        print(f"antenna figures differ on {len(antenna)} pins: {' '.join(antenna)}")
    if faults or changed:
        return 1
    print(f"pass LEF pins: {len(new)} pins, shapes equal to the reference's")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
