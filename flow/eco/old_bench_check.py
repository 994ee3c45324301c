#!/usr/bin/env python3
"""Explain every failing check of release 1.1's bench run on release 1.2's netlist.

Usage: old_bench_check.py RUN_FOLDER SUMMARY

RUN_FOLDER holds one log per bench run and SUMMARY the simulator's summary of those runs. Each failing check must
trace to one of release 1.2's register changes: the ID value, CTRL bit 2 and the now mapped 0x130. A check that
fails for any other reason, a run that ends without a verdict, or a count of failed checks that disagrees with the
checks listed fails this script.
"""
import re
import sys
from pathlib import Path

CAUSES = [
    (re.compile(r"^([a-z ]+: )?(first )?ID\b[^:]* gives 43484e02"
                r"(, expected 43484e01 under mask ffffffff|, error 0, (after )?\d+ waits)$"),
     "ID reads release 1.2's value 0x43484E02"),
    (re.compile(r"^unmapped 130: error 0, data 00000000, \d+ waits$"),
     "0x130 is SHADOW_FRAMES in release 1.2, so it is mapped and its read is not refused"),
    (re.compile(r"^CTRL reserved bits read of 100 gives 0000000[4-7], expected 0000000[0-3] under mask ffffffff$"),
     "CTRL bit 2 is hold in release 1.2, so a write of all ones sets it"),
]
FAILED = re.compile(r"^FAIL [\d.]+ ns: (.*)$")
COUNT = re.compile(r"^(\d+) checks failed")
SUMMARY = re.compile(r"^(pass|FAIL) (\+\S+(?: \+\S+)*)")


def main(folder, summary):
    runs = {}
    for line in Path(summary).read_text().splitlines():
        match = SUMMARY.match(line)
        if match:
            runs[match.group(2)] = match.group(1)
    if not runs:
        print(f"FAIL no bench run listed in {summary}")
        return 1

    faults = 0
    rows = []
    for run, verdict in runs.items():
        name = run.replace("+", "").replace(" ", "_").replace("=", "-")
        log = Path(folder) / f"{name}.log"
        if not log.exists():
            print(f"FAIL {run}: no log {log}")
            faults += 1
            continue
        lines = log.read_text().splitlines()
        checks = [match.group(1) for match in map(FAILED.match, lines) if match]
        counted = [int(match.group(1)) for match in map(COUNT.match, lines) if match]
        ended = any(line.startswith("BENCH ") for line in lines)
        if not ended:
            print(f"FAIL {run}: the run ended without a verdict")
            faults += 1
            continue
        if verdict == "pass":
            if checks:
                print(f"FAIL {run}: passed with {len(checks)} failed checks listed")
                faults += 1
            rows.append((run, "passes", ""))
            continue
        if not checks or counted != [len(checks)]:
            print(f"FAIL {run}: failed with {len(checks)} checks listed and a count of {counted}")
            faults += 1
            continue
        for check in checks:
            cause = next((text for pattern, text in CAUSES if pattern.match(check)), None)
            if cause is None:
                print(f"FAIL {run}: a check fails for no change of release 1.2: {check}")
                faults += 1
            else:
                rows.append((run, check, cause))

    for run, check, cause in rows:
        print(f"{run:24} {check:72} {cause}")
    print(f"{len(runs)} runs, {sum(1 for row in rows if row[1] != 'passes')} failing checks, "
          f"{faults} not explained by release 1.2's register changes")
    if faults:
        return 1
    print("PASS release 1.1's bench fails on release 1.2's netlist only where the registers changed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
