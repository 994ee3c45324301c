#!/usr/bin/env python3
"""Summarize the antenna ratios that the ECO's finishing session printed for each changed net.

Usage: antenna_ratios.py FINISH.log

One line a net: its routed length, and the highest cumulative area ratio of any of its gate pins with the layer,
the pin and the limit that applies there (the limit rises with diode area on the net). Fails on a log without nets,
on a net without ratios, or on a ratio over its limit.
"""
import re
import sys

LENGTH = re.compile(r"^net (\S+)\s+([\d.]+) um, (\d+) pins$", re.M)
RATIO = re.compile(r"Partial area ratio:\s+[\d.]+\s+Required ratio:\s+[\d.]+ \(Gate area\)\s+"
                   r"Cumulative area ratio:\s+([\d.]+)\s+Required ratio:\s+([\d.]+) \(Cumulative area\)")


def main(argv):
    if len(argv) != 2:
        raise SystemExit(__doc__)
    text = open(argv[1]).read()
    lengths = {name: float(length) for name, length, _ in LENGTH.findall(text)}
    if not lengths:
        print("FAIL no routed nets in the log")
        return 1
    failures = 0
    for block in re.split(r"\nNet: ", text)[1:]:
        name = block.split("\n", 1)[0].strip()
        worst = None
        for pin in re.split(r"\n  Pin: ", block)[1:]:
            pin_name = pin.split("\n", 1)[0].strip()
            for layer, body in re.findall(r"Layer: (\S+)\n(.*?)(?=\n\n)", pin, re.S):
                match = RATIO.search(body)
                if match and (worst is None or float(match.group(1)) > worst[0]):
                    worst = (float(match.group(1)), float(match.group(2)), layer, pin_name)
        if worst is None:
            print(f"FAIL {name}: no antenna ratios")
            failures += 1
            continue
        ratio, limit, layer, pin_name = worst
        verdict = "pass" if limit == 0 or ratio <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {name}: {lengths.get(name, 0):.1f} um, cumulative ratio {ratio:.1f} on {layer} at {pin_name}, "
              f"limit {limit:.0f}")
        lengths.pop(name, None)
    for name in lengths:
        print(f"FAIL {name}: routed but no antenna report")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
