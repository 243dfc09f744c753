#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_by_region.py : global-route overflow by floorplan region
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import cell_names

# Regions of the floorplan (um), west to east
BANK_ROW = (33.58, 119.98)
PAIRS = [
    ("state pair 1", 75.82, 117.27),
    ("reference pair A", 117.40, 142.12),
    ("state pair 2", 142.24, 183.69),
    ("reference pair B", 183.82, 208.54),
    ("state pair 3", 208.66, 250.11),
    ("state pair 4", 250.24, 291.69),
]
ENTRY = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)\n")


def region(x, y):
    if x < 8.16:
        return "port column"
    if x < 75.82:
        return "west region"
    if x >= 291.69:
        return "east column"
    pair = next((name for name, low, high in PAIRS if low <= x < high + 0.12), "between pairs")
    if y < BANK_ROW[0]:
        return f"south band, {pair}"
    if y > BANK_ROW[1]:
        return f"north band, {pair}"
    return f"channel, {pair}"


def read_report(path):
    with open(path) as handle:
        text = handle.read()
    entries = []
    position = 0
    for match in ENTRY.finditer(text):
        if match.start() != position:
            line = text[position:match.start()].strip().splitlines()[0]
            raise ValueError(f"{path}: entry not read near: {line[:100]}")
        position = match.end()
        entries.append(match)
    if position != len(text):
        raise ValueError(f"{path}: entry not read near: {text[position:].strip().splitlines()[0][:100]}")
    if not entries:
        raise ValueError(f"{path}: no congestion entries")
    return entries


def tally(path):
    by_region = collections.defaultdict(lambda: [0, 0])
    by_unit = collections.Counter()
    for entry in read_report(path):
        x = (float(entry.group(6)) + float(entry.group(8))) / 2
        y = (float(entry.group(7)) + float(entry.group(9))) / 2
        overflow = int(entry.group(5))
        by_region[region(x, y)][0] += 1
        by_region[region(x, y)][1] += overflow
        nets = [name[len("net:"):] for name in entry.group(2).split()]
        for net in nets:
            by_unit[cell_names.unit(net) if "." in net else "top and flow nets"] += overflow / len(nets)
    return by_region, by_unit


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow by floorplan region.")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("--base", help="congestion report to compare with")
    args = parser.parse_args()

    try:
        regions, units = tally(args.report)
        base_regions, base_units = tally(args.base) if args.base else ({}, collections.Counter())
    except (OSError, ValueError) as error:
        print(f"congestion_by_region: FAIL: {error}")
        return 1

    total = sum(overflow for _, overflow in regions.values())
    base_total = sum(overflow for _, overflow in base_regions.values())
    print(f"Overflow by region (tracks): {total}" + (f", base {base_total}" if args.base else ""))
    print(f"  {'':34} {'edges':>6} {'tracks':>6} {'share':>6} {'base':>6} {'share':>6}")
    for name in sorted(set(regions) | set(base_regions), key=lambda name: -regions.get(name, [0, 0])[1]):
        edges, overflow = regions.get(name, [0, 0])
        base_overflow = base_regions.get(name, [0, 0])[1]
        print(f"  {name:34} {edges:6d} {overflow:6d} {100 * overflow / total:5.1f}% {base_overflow:6d} "
              f"{100 * base_overflow / base_total if base_total else 0:5.1f}%")
    print()
    print("Overflow shared out over the nets on each edge, by unit (tracks)")
    for name, overflow in sorted(units.items(), key=lambda item: -item[1])[:12]:
        print(f"  {name:34} {overflow:6.0f} {base_units.get(name, 0):6.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
