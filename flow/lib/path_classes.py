#!/usr/bin/env python3
"""Setup endpoints of a sign-off timing run by path class.

    path_classes.py STA_TSV [--below NS] [--list N]

STA_TSV is a sign-off run's timing/MODE/CORNER/sta.tsv, whose 'slack' rows give the check, the slack, the endpoint
and the startpoint of each timed endpoint. Every setup endpoint (setup checks at registers and outputs) with slack
below NS (default 0.05 ns, the setup target of release 1.6 at 150 MHz) is put in the first class whose pattern
matches its start or end, and each class is printed with its count and worst slack; --list prints the N worst
endpoints of each class as well. The script fails when the file holds no setup rows or a slack row it cannot read.
"""
import argparse
import re
import sys

# class, pattern on the startpoint, pattern on the endpoint (either matching puts the endpoint in the class)
CLASSES = [
    ("SRAM read", r"u_macro/A_(CLK|DOUT)|u_sram", None),
    ("crossing", r"u_elastic_buffer\.(write_gray|read_gray|storage)|bus_(request|address|write|acknowledge)",
     r"\.stage1|u_elastic_buffer\.read_(frame|i|q)|apb_prdata|apb_pslverr"),
    ("boundary", r"^[A-Za-z0-9_\[\]]+$|^u_lane\d\.|^u_lane\d/", r"^[A-Za-z0-9_\[\]]+$|^u_lane\d\.|^u_lane\d/"),
    ("multiplier", None, r"product_|part_now|g_multiply|g_eighth"),
    ("counter", r"load_address|_count|counter|pointer", r"load_address|_count|counter|pointer"),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and re.search(start_pattern, start):
            return name
        if end_pattern and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sta_tsv")
    parser.add_argument("--below", type=float, default=0.05)
    parser.add_argument("--list", type=int, default=0)
    args = parser.parse_args()
    setup_rows = 0
    classes = {}
    with open(args.sta_tsv) as tsv:
        for number, line in enumerate(tsv, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                print(f"FAIL path classes: line {number} of {args.sta_tsv} is not a slack row: {line.strip()[:80]}")
                return 1
            kind, check = fields[1], fields[2]
            if kind != "max" or check != "setup":
                continue
            setup_rows += 1
            try:
                slack = float(fields[4])
            except ValueError:
                print(f"FAIL path classes: line {number}: slack {fields[4]!r} is not a number")
                return 1
            if slack >= args.below:
                continue
            classes.setdefault(classify(fields[6], fields[5]), []).append((slack, fields[6], fields[5]))
    if setup_rows == 0:
        print(f"FAIL path classes: {args.sta_tsv} holds no setup slack rows")
        return 1
    total = sum(len(rows) for rows in classes.values())
    print(f"setup endpoints: {setup_rows}, below {args.below:+.3f} ns: {total}")
    for name, rows in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        rows.sort()
        print(f"  {name:<11} {len(rows):5d} endpoints, worst {rows[0][0]:+.3f} ns")
        for slack, start, end in rows[:args.list]:
            print(f"      {slack:+.3f}  {start}  ->  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
