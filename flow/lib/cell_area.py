#!/usr/bin/env python3
"""Standard-cell area of a placed level, macros and hardened blocks apart, from its DEF and the cells' LEF.

Usage: cell_area.py DEF CELL_LEF [CELL_LEF ...]

Fill cells (sg13g2_fill_* and sg13g2_decap_*) are left out. Prints the area of every other standard cell, and of the
spare cells (spare_NN_*) and the revision code's cells within it, in square microns; fails on a DEF or LEF it cannot
read and on a component whose master no LEF gives, unless that master is a block (any master that is not a kit cell).
"""
import re
import sys

FILL = re.compile(r"sg13g2_(fill|decap)_\w+$")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = float(width) * float(height)
    if not sizes:
        raise SystemExit("cell_area.py: no MACRO sizes in the LEF files")
    return sizes


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    sizes = read_sizes(sys.argv[2:])
    text = open(sys.argv[1]).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"cell_area.py: no COMPONENTS in {sys.argv[1]}")
    total = spares = revision = 0.0
    count = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        if FILL.match(master):
            continue
        if not master.startswith("sg13g2_"):
            continue
        if master not in sizes:
            raise SystemExit(f"cell_area.py: no LEF size for {master} ({name})")
        area = sizes[master]
        total += area
        count += 1
        if re.match(r"spare_\d\d_", name):
            spares += area
        if "u_revision_code." in name:
            revision += area
    print(f"standard cells {count}, area {total:.1f} um2; spares {spares:.1f} um2, revision code {revision:.1f} um2, "
          f"function {total - spares - revision:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
