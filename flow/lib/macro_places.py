#!/usr/bin/env python3
"""List the places of a level's macros and hardened blocks from its DEF, or compare them with a committed list.

Usage: macro_places.py DEF [--compare LIST]

Prints 'instance master x y orientation' (microns) for every component whose master is not a kit standard cell,
sorted by instance. With --compare it fails unless the list equals LIST line for line (comment lines aside), and
prints each difference; it also fails on a DEF without such components.
"""
import argparse
import re
import sys


def places(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        raise SystemExit(f"macro_places.py: no UNITS or COMPONENTS in {path}")
    scale = float(units.group(1))
    rows = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text[start:end], re.M):
        if master.startswith("sg13g2_"):
            continue
        rows.append(f"{name.replace(chr(92), '')} {master} {int(x) / scale:.3f} {int(y) / scale:.3f} {orient}")
    if not rows:
        raise SystemExit(f"macro_places.py: no macro or block in {path}")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--compare")
    args = parser.parse_args()
    rows = places(args.def_file)
    if not args.compare:
        print("\n".join(rows))
        return 0
    committed = [line.strip() for line in open(args.compare) if line.strip() and not line.startswith("#")]
    if rows == committed:
        print(f"pass {len(rows)} macro and block places equal to {args.compare}")
        return 0
    for line in sorted(set(committed) - set(rows)):
        print(f"  only in {args.compare}: {line}")
    for line in sorted(set(rows) - set(committed)):
        print(f"  only in {args.def_file}: {line}")
    print(f"FAIL macro and block places differ from {args.compare}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
