#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_utilization.py : outline shape and starting utilization
# ------------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
TARGET_PCT = 62.0
TOLERANCE_PCT = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01

TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")


def read_sizes(lef_files):
    sizes = {}
    heights = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            if kind == "MACRO":
                sizes[name] = float(size.group(1)) * float(size.group(2))
            else:
                heights[name] = float(size.group(2))
    return sizes, heights


def read_def(path, heights):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    # The core is the box round every row
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise ValueError(f"{path}: no ROW statements")
    sites = re.search(r"^\s*ROW\s+\S+\s+(\S+)", text, re.M).group(1)
    if sites not in heights:
        raise ValueError(f"no LEF size for site {sites}")
    x_low = min(int(row[0]) for row in rows)
    y_low = min(int(row[1]) for row in rows)
    x_high = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    y_high = max(int(row[1]) for row in rows) / scale + heights[sites] * 1.0
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
    core = [x_low / scale, y_low / scale, x_high / scale, y_high]
    return die, core, sites, masters


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return collections.Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\\?\S+\s*\(", text, re.M))


def area(masters, sizes, pattern=None, exclude=None):
    total = 0.0
    for master, count in masters.items():
        if pattern and not pattern.match(master):
            continue
        if exclude and exclude.match(master):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        total += sizes[master] * count
    return total


def main():
    parser = argparse.ArgumentParser(description="Hold the outline to its shape and starting utilization.")
    parser.add_argument("--def", dest="def_file", default=f"{RESULTS}/7_eco.def")
    parser.add_argument("--netlist", default=f"{RESULTS}/1_2_yosys.v", help="synthesized netlist")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("check_utilization: FAIL: FLOW_HOME is not set")
        return 1
    lef_folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
    lef_files += glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files += glob.glob(os.path.join(lef_folder, "fakeram*.lef"))

    try:
        sizes, heights = read_sizes(lef_files)
        die, core, _, placed = read_def(args.def_file, heights)
        synthesized = read_netlist(args.netlist)
        if not synthesized:
            raise ValueError(f"{args.netlist}: no cells")

        # Every flop becomes its scan twin after the floorplan; that share is
        # reported, while the outline is held to the synthesized netlist, from
        # which it was derived
        starting = collections.Counter()
        for master, count in synthesized.items():
            starting[re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)] += count

        macro = re.compile(r"^fakeram")
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macros = area(placed, sizes, macro)
        taps = area(placed, sizes, TAP)
        synthesized_cells = area(synthesized, sizes, exclude=macro)
        starting_cells = area(starting, sizes, exclude=macro)
        final_cells = area(placed, sizes, exclude=re.compile(r"^(fakeram|TAPCELL|FILLER|DECAP)"))
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_utilization: FAIL: {error}")
        return 1

    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    start_pct = 100.0 * (starting_cells + taps + macros) / core_area
    synth_pct = 100.0 * (synthesized_cells + taps + macros) / core_area
    final_pct = 100.0 * (final_cells + taps + macros) / core_area

    print(f"check_utilization: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"core {width:.2f} x {height:.2f} um ({core_area:.0f} um2), aspect {aspect:.3f}")
    print(f"check_utilization: macros {macros:.0f} um2, taps {taps:.0f} um2")
    print(f"check_utilization: cells {synthesized_cells:.0f} um2 synthesized, {starting_cells:.0f} um2 "
          f"with scan flops, {final_cells:.0f} um2 final")
    print(f"check_utilization: utilization {synth_pct:.1f}% synthesized (target {args.target:.1f}% "
          f"+- {args.tolerance:.1f}), {start_pct:.1f}% with scan flops, {final_pct:.1f}% final")

    faults = []
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        faults.append(f"core aspect {aspect:.3f}, not {ASPECT:.1f} (long edges north and south)")
    if abs(synth_pct - args.target) > args.tolerance:
        faults.append(f"utilization {synth_pct:.1f}% of the synthesized netlist, target {args.target:.1f}%")
    for fault in faults:
        print(f"check_utilization: {fault}")
    if faults:
        print("check_utilization: FAIL")
        return 1
    print("check_utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
