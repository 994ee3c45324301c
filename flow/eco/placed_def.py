#!/usr/bin/env python3
"""Write a routed DEF as placed: fill cells and the wiring of signal nets left out, special nets kept.

Usage: placed_def.py ROUTED.def PLACED.def
"""
import re
import sys

FILL = re.compile(r"^\s*-\s+\S+\s+sg13g2_(fill|decap)\w*\s")


def main(source, target):
    lines = open(source).read().splitlines(keepends=True)
    out = []
    section = None
    kept = 0
    dropped = 0
    skipping = False
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if word in ("COMPONENTS", "NETS") and section is None:
            section = word
            start = len(out)
            out.append(line)
            continue
        if word == "END" and line.split()[1:2] == [section]:
            if section == "COMPONENTS":
                out[start] = f"COMPONENTS {kept} ;\n"
            section = None
            out.append(line)
            continue
        if section == "COMPONENTS":
            if line.lstrip().startswith("-"):
                skipping = bool(FILL.match(line))
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.append(line)
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        if section == "NETS":
            stripped = line.strip()
            if stripped.startswith("+ ROUTED") or stripped.startswith("NEW ") or skipping:
                skipping = not stripped.endswith(";")
                if stripped.endswith(";"):
                    out.append("  ;\n")
                continue
            out.append(line)
            continue
        out.append(line)
    if kept == 0:
        raise SystemExit(f"placed_def.py: no COMPONENTS kept from {source}")
    open(target, "w").write("".join(out))
    print(f"placed_def: {kept} cells kept, {dropped} fill cells left out")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
