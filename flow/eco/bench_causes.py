#!/usr/bin/env python3
"""Trace every failing check of a bench run to a known cause, or fail.

Usage: bench_causes.py RUN_FOLDER SUMMARY [--causes CAUSES.toml]

RUN_FOLDER holds one log per bench run and SUMMARY the simulator's summary of those runs. The causes file lists
the accepted failures as [[cause]] tables, each with a regular expression `check` that must match a failing
check's whole text and a `reason`. Without it every failing check fails the script, as do a run that ends without
a verdict, a count of failed checks that disagrees with the checks listed and a summary line that is not understood.
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path

FAILED = re.compile(r"^FAIL [\d.]+ ns: (.*)$")
COUNT = re.compile(r"^(\d+) checks failed")
RUN = re.compile(r"^(pass|FAIL) (\+\S+(?: \+\S+)*)")
TOTALS = re.compile(r"^(\d+) passed, (\d+) failed$")


class InputError(Exception):
    pass


def read_causes(path):
    try:
        with open(path, "rb") as source:
            table = tomllib.load(source)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    entries = table.get("cause")
    if set(table) != {"cause"} or not isinstance(entries, list):
        raise InputError(f"{path}: the file must hold [[cause]] tables alone")
    causes = []
    for entry in entries:
        if set(entry) != {"check", "reason"}:
            raise InputError(f"{path}: a cause needs exactly the keys check and reason, not {sorted(entry)}")
        try:
            causes.append((re.compile(entry["check"]), entry["reason"]))
        except re.error as error:
            raise InputError(f"{path}: {entry['check']}: {error}")
    return causes


def read_summary(path):
    runs = {}
    totals = None
    for line in Path(path).read_text().splitlines():
        run = RUN.match(line)
        total = TOTALS.match(line)
        if run:
            runs[run.group(2)] = run.group(1)
        elif total:
            totals = int(total.group(1)) + int(total.group(2))
        elif line.strip():
            raise InputError(f"{path}: line not understood: {line}")
    if not runs:
        raise InputError(f"{path}: no bench run listed")
    if totals != len(runs):
        raise InputError(f"{path}: {len(runs)} runs listed, the totals line counts {totals}")
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("summary")
    parser.add_argument("--causes")
    args = parser.parse_args()
    try:
        causes = read_causes(args.causes) if args.causes else []
        runs = read_summary(args.summary)
    except (OSError, InputError) as error:
        print(f"FAIL {error}")
        return 1

    faults = 0
    rows = []
    for run, verdict in runs.items():
        name = run.replace("+", "").replace(" ", "_").replace("=", "-")
        log = Path(args.folder) / f"{name}.log"
        if not log.exists():
            print(f"FAIL {run}: no log {log}")
            faults += 1
            continue
        lines = log.read_text().splitlines()
        checks = [match.group(1) for match in map(FAILED.match, lines) if match]
        counted = [int(match.group(1)) for match in map(COUNT.match, lines) if match]
        if not any(line.startswith("BENCH ") for line in lines):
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
            reason = next((text for pattern, text in causes if pattern.fullmatch(check)), None)
            if reason is None:
                print(f"FAIL {run}: a check fails for no listed cause: {check}")
                faults += 1
            else:
                rows.append((run, check, reason))

    for run, check, reason in rows:
        print(f"{run:24} {check:72} {reason}")
    explained = sum(1 for row in rows if row[1] != "passes")
    print(f"{len(runs)} runs, {explained} failing checks with a listed cause, {faults} faults")
    if faults:
        print(f"FAIL the bench fails for {faults} reasons that no listed cause explains")
        return 1
    print(f"PASS every run passes or fails only for a listed cause ({args.causes or 'none listed'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
