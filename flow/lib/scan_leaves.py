#!/usr/bin/env python3
"""Say how the scan chains of a routed level run over the clock tree's leaves.

Usage: scan_leaves.py DEF [--most-other N]

Each scan flop's SCD input is traced back, through buffers, inverters and lockup latches, to the flop that shifts
into it. The hop is 'same leaf' where both clock pins are on one net, 'neighbouring leaf' where the two leaf nets'
drivers are fed from one net, 'lockup' where a lockup latch stands between them, and 'other' else. Prints the counts,
and fails on a DEF without scan flops, on an SCD input that traces to no flop and no port, and where more than N
hops (default: no limit) are 'other'.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def read(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"scan_leaves.py: no COMPONENTS in {path}")
    masters = {name.replace("\\", ""): master for name, master in COMPONENT.findall(text[start:end])}
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"scan_leaves.py: no NETS in {path}")
    pin_net = {}
    driver = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = block.split(None, 1)[0].replace("\\", "")
        for inst, pin in PIN.findall(block.split("+ ROUTED")[0].split("+ USE")[0]):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            pin_net[(inst, pin)] = net
            if pin.split("[")[0] in OUTPUT_PINS:
                driver[net] = (inst, pin)
    return masters, pin_net, driver


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--most-other", type=int, default=None)
    args = parser.parse_args()
    masters, pin_net, driver = read(args.def_file)
    flops = [name for name, master in masters.items() if master.startswith("sg13g2_sdf")]
    if not flops:
        raise SystemExit(f"scan_leaves.py: no scan flops in {args.def_file}")
    counts = collections.Counter()
    faults = []
    for flop in flops:
        net = pin_net.get((flop, "SCD"))
        lockup = False
        source = None
        for _ in range(50):
            if net is None or net not in driver:
                break
            inst, pin = driver[net]
            if inst == "PIN":
                source = "PIN"
                break
            master = masters.get(inst, "")
            if master.startswith("sg13g2_sdf"):
                source = inst
                break
            if master.startswith("sg13g2_dllrq"):
                lockup = True
                net = pin_net.get((inst, "D"))
            elif master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                net = pin_net.get((inst, "A"))
            else:
                break
        if source is None:
            faults.append(flop)
            continue
        if source == "PIN":
            counts["from a port"] += 1
            continue
        if lockup:
            counts["lockup"] += 1
            continue
        leaf_a = pin_net.get((flop, "CLK"))
        leaf_b = pin_net.get((source, "CLK"))
        if leaf_a == leaf_b:
            counts["same leaf"] += 1
            continue
        feeds = []
        for leaf in (leaf_a, leaf_b):
            inst = driver.get(leaf, ("", ""))[0]
            feeds.append(pin_net.get((inst, "A")) or pin_net.get((inst, "CLK")))
        counts["neighbouring leaf" if feeds[0] is not None and feeds[0] == feeds[1] else "other"] += 1
    total = sum(counts.values())
    print(f"{len(flops)} scan flops in {args.def_file}")
    for kind in ("same leaf", "neighbouring leaf", "lockup", "other", "from a port"):
        print(f"  {kind:<18} {counts[kind]:>6}  {100.0 * counts[kind] / max(total, 1):5.1f}%")
    if faults:
        print(f"FAIL {len(faults)} scan inputs trace to no flop or port, such as {faults[0]}")
        return 1
    if args.most_other is not None and counts["other"] > args.most_other:
        print(f"FAIL {counts['other']} hops between leaves that share no feed, more than {args.most_other}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
