#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

# tree, trunk, match and eco clock buffers, and the gated subtrees' drivers, branches, leaves and delay cells
CLOCK_NAMES = (r"(clkbuf|clkload|clock|eco_clock|route_match|route_shift_match)_"
               r"|.*\.u_cell(_copy_\d+)?_(driver|leaf_\d+|branch\d+_\d+)$|.*_clock_delay_\d+$")

# first match wins: level ("" for both), group, cell pattern, instance pattern
RULES = [
    ("", "spare cells", "", r"spare_\d\d_"),
    ("", "clock tree and gates", r"sg13g2_slgcp_", ""),
    ("", "clock tree and gates", r"sg13g2_(buf|inv)_", CLOCK_NAMES),
    ("lane", "SRAMs", r"RM_IHPSG13_", ""),
    ("lane", "FFT", "", r"u_fft\b"),
    ("lane", "reorder buffer", "", r"u_reorder\b"),
    ("lane", "filter", "", r"u_filter\b"),
    ("lane", "history", "", r"u_history\b"),
    ("channelizer", "SRAM", r"RM_IHPSG13_", ""),
    ("channelizer", "lanes", "", r"u_lane\d+\b"),
    ("channelizer", "elastic buffers", "", r"g_port\[\d+\]\.u_elastic_buffer\b"),
    ("channelizer", "deskew", "", r"u_deskew\b"),
    ("channelizer", "coefficient store", "", r"u_coef_store\b"),
    ("channelizer", "switches", "", r"u_(input|output)_switch\b"),
    ("channelizer", "register file", "", r"u_(apb_slave|core_registers)\b"),
]

GROUPS = {
    "lane": ["FFT", "reorder buffer", "filter", "history", "clock tree and gates", "SRAMs", "spare cells", "other"],
    "channelizer": ["elastic buffers", "deskew", "coefficient store", "switches", "register file", "lanes",
                    "SRAM", "clock tree and gates", "spare cells", "other"],
}

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTITION_CELL = "lane"


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise Failure(message)


def read_instances(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if not lines:
        raise Failure(f"{path} is empty")
    if lines[0].split("\t") != HEADER:
        raise Failure(f"{path}: header is not {' '.join(HEADER)}")

    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path} line {number}: {len(fields)} columns, expected {len(HEADER)}")
        name = fields[0].replace("\\", "").replace("/", ".")
        if not name or not fields[1]:
            raise Failure(f"{path} line {number}: empty instance or cell name")
        if name in seen:
            raise Failure(f"{path} line {number}: instance {name} appears twice")
        seen.add(name)
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number}: a power value does not parse")
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path} line {number}: a power value is not finite")
        rows.append((name, fields[1], values[3]))
    if not rows:
        raise Failure(f"{path} has no instances")
    return rows


def group_of(level, cell, name):
    for rule_level, group, cell_pattern, name_pattern in RULES:
        if rule_level in ("", level) and re.match(cell_pattern, cell) and re.match(name_pattern, name):
            return group
    return "other"


def group_power(level, path, lane_path=None):
    rows = read_instances(path)
    # the top's own run leaves its lane instances at zero, so each counts with the lane run's total
    partitions = [row for row in rows if row[1] == PARTITION_CELL and level == "channelizer"]
    lane_watts = None
    if lane_path:
        lane_watts = math.fsum(group_power("lane", lane_path).values())
    elif partitions and all(watts == 0 for _, _, watts in partitions):
        raise Failure(f"{path}: the {PARTITION_CELL} instances carry no power, "
                      "give the lane's own instances file (--lane, or --base-lane for the base)")

    parts = {group: [] for group in GROUPS[level]}
    totals = []
    for name, cell, total in rows:
        if cell == PARTITION_CELL and lane_watts is not None:
            total = lane_watts
        parts[group_of(level, cell, name)].append(total)
        totals.append(total)

    missing = [group for group, values in parts.items() if group != "other" and not values]
    if missing:
        raise Failure(f"{path}: no instance of {', '.join(missing)} for level {level}")

    watts = {group: math.fsum(values) for group, values in parts.items()}
    if abs(math.fsum(watts.values()) - math.fsum(totals)) > 1e-6:
        raise Failure(f"{path}: groups add up to {math.fsum(watts.values()) * 1e3:.3f} mW, "
                      f"the rows to {math.fsum(totals) * 1e3:.3f} mW")
    return watts


def report_milliwatts(path):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
        value = report["checks"]["power"]["figures"]["power_mw"]["value"]
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    except (KeyError, TypeError):
        raise Failure(f"{path} has no checks.power.figures.power_mw")
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        raise Failure(f"{path}: power_mw is not a positive number")
    return float(value)


def main(argv):
    parser = Parser(prog="power_groups.py")
    parser.add_argument("level")
    parser.add_argument("instances")
    parser.add_argument("--lane", help="the lane's instances file, for the top's lane instances")
    parser.add_argument("--report")
    parser.add_argument("--base")
    parser.add_argument("--base-lane")
    args = parser.parse_args(argv)
    if args.level not in GROUPS:
        raise Failure(f"unknown level {args.level}, expected {' or '.join(GROUPS)}")
    if args.level == "lane" and (args.lane or args.base_lane):
        raise Failure("--lane and --base-lane apply to the channelizer level only")

    milliwatts = {group: watts * 1e3 for group, watts in group_power(args.level, args.instances, args.lane).items()}
    total = sum(milliwatts.values())

    if args.report:
        reported = report_milliwatts(args.report)
        if abs(total - reported) > 0.005 * reported:
            raise Failure(f"total {total:.3f} mW differs from the report's {reported:.3f} mW by more than 0.5%")

    width = max(len(group) for group in GROUPS[args.level]) + 2
    if not args.base:
        lanes = f", lanes from {args.lane}" if args.lane else ""
        print(f"{args.level} power by group ({args.instances}{lanes})")
        print(f"{'group':<{width}}{'mW':>10}{'share':>9}")
        for group, value in milliwatts.items():
            print(f"{group:<{width}}{value:>10.3f}{value / total:>9.1%}")
        print(f"{'total':<{width}}{total:>10.3f}{1:>9.1%}")
        if args.lane:
            lane_spares = group_power("lane", args.lane)["spare cells"] * 1e3
            count = sum(1 for _, cell, _ in read_instances(args.instances) if cell == PARTITION_CELL)
            spares = milliwatts["spare cells"] + count * lane_spares
            print(f"spare cells of the block, the top's and {count} lanes' at {lane_spares:.3f} mW each: "
                  f"{spares:.3f} mW, {spares / total:.1%}")
    else:
        base = {group: watts * 1e3 for group, watts in group_power(args.level, args.base, args.base_lane).items()}
        base_total = sum(base.values())
        print(f"{args.level} power by group, base {args.base}, new {args.instances}")
        print(f"{'group':<{width}}{'base mW':>10}{'new mW':>10}{'change':>10}{'change %':>10}")
        for group in GROUPS[args.level] + ["total"]:
            before = base_total if group == "total" else base[group]
            after = total if group == "total" else milliwatts[group]
            relative = f"{(after - before) / before:+.1%}" if before else "-"
            print(f"{group:<{width}}{before:>10.3f}{after:>10.3f}{after - before:>+10.3f}{relative:>10}")

    if args.report:
        print(f"report power_mw {reported:.3f}, difference {(total - reported) / reported:+.3%}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Failure as failure:
        print(f"power_groups.py: {failure}", file=sys.stderr)
        sys.exit(1)
