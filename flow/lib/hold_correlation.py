#!/usr/bin/env python3
"""Pair the flow's hold slack at each endpoint with sign-off's, and give the margin that each class of endpoint needs.

Usage: hold_correlation.py FLOW.tsv SIGNOFF_STA.tsv [--class NAME=PATTERN ...] [--below 0.5] [--target 0.05]

FLOW.tsv holds 'endpoint<TAB>slack' lines (flow/lib/hold_endpoints.tcl); SIGNOFF_STA.tsv is the sta.tsv of a sign-off
timing folder of the same mode and corner, whose 'slack min hold' rows give sign-off's slack by endpoint. Endpoints
are classed by the first PATTERN (fnmatch on the endpoint pin) that matches; the rest are 'other'. Only pairs whose
sign-off slack is under --below count, since those are the ends that hold repair works on. For each class the script
prints the pairs, the mean and the least of sign-off less flow, and the flow margin that would have left every pair
at --target or more at sign-off: target less the least difference. It fails on a file it cannot read, on a class with
no pair, and where fewer than half of sign-off's endpoints under --below have a flow slack.
"""
import argparse
import fnmatch
import statistics
import sys


def read_flow(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        parts = line.rstrip("\n").split("\t")
        if len(parts) != 2:
            raise SystemExit(f"hold_correlation.py: {path}:{number}: not 'endpoint<TAB>slack'")
        slacks[parts[0]] = float(parts[1])
    if not slacks:
        raise SystemExit(f"hold_correlation.py: no endpoints in {path}")
    return slacks


def read_signoff(path):
    slacks = {}
    for line in open(path):
        parts = line.rstrip("\n").split("\t")
        if len(parts) >= 6 and parts[:3] == ["slack", "min", "hold"]:
            pin, slack = parts[5], float(parts[4])
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise SystemExit(f"hold_correlation.py: no 'slack min hold' rows in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--class", dest="classes", action="append", default=[], metavar="NAME=PATTERN")
    parser.add_argument("--below", type=float, default=0.5)
    parser.add_argument("--target", type=float, default=0.05)
    args = parser.parse_args()
    classes = []
    for item in args.classes:
        name, _, pattern = item.partition("=")
        if not pattern:
            raise SystemExit(f"hold_correlation.py: --class {item}: not NAME=PATTERN")
        classes.append((name, pattern))
    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    near = [pin for pin, slack in signoff.items() if slack < args.below]
    paired = [pin for pin in near if pin in flow]
    print(f"{len(signoff)} sign-off hold endpoints, {len(near)} under {args.below} ns, {len(paired)} of them with a flow slack")
    if len(paired) * 2 < len(near):
        print("FAIL fewer than half of the endpoints pair")
        return 1
    groups = {name: [] for name, _ in classes + [("other", "*")]}
    for pin in paired:
        name = next((n for n, p in classes if fnmatch.fnmatchcase(pin, p)), "other")
        groups[name].append((signoff[pin] - flow[pin], flow[pin], signoff[pin], pin))
    status = 0
    print(f"\n{'class':<16} {'pairs':>6} {'mean':>8} {'least':>8} {'margin':>8}  least pair (flow, sign-off)")
    for name in [n for n, _ in classes] + ["other"]:
        pairs = groups[name]
        if not pairs:
            if name != "other":
                print(f"{name:<16} {0:>6}  FAIL no pair")
                status = 1
            continue
        least = min(pairs)
        mean = statistics.mean(p[0] for p in pairs)
        margin = args.target - least[0]
        print(f"{name:<16} {len(pairs):>6} {mean:>+8.3f} {least[0]:>+8.3f} {margin:>8.3f}  {least[3]} ({least[1]:+.3f}, {least[2]:+.3f})")
    return status


if __name__ == "__main__":
    sys.exit(main())
