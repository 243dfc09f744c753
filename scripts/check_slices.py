#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_slices.py : scripted registers stay on their slice sites
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
TOLERANCE_UM = 1.0

# DEF orientations against the database's names
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def plain(name):
    return name.replace("\\", "")


def read_sites(path):
    sites = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            x, y, orient, name = line.split(None, 3)
            sites[plain(name.strip())] = (float(x), float(y), orient)
    return sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")

    places = {}
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        name = plain(tokens[1])
        match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if match:
            places[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale,
                            ORIENT.get(match.group(4), match.group(4)), match.group(1))
        else:
            places[name] = None
    return places


def main():
    parser = argparse.ArgumentParser(description="Compare the final DEF with the bit slice sites.")
    parser.add_argument("--sites", default=f"{RESULTS}/slices.txt")
    parser.add_argument("--def", dest="def_file", default=f"{RESULTS}/7_eco.def")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_UM)
    args = parser.parse_args()

    try:
        sites = read_sites(args.sites)
        places = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"check_slices: FAIL: {error}")
        return 1
    if not sites:
        print(f"check_slices: FAIL: {args.sites} lists no site")
        return 1

    faults = []
    worst = 0.0
    for name, (x, y, orient) in sites.items():
        place = places.get(name, "missing")
        if place == "missing":
            faults.append(f"{name}: not in the DEF")
            continue
        if place is None:
            faults.append(f"{name}: not placed")
            continue
        px, py, porient, status = place
        distance = math.hypot(px - x, py - y)
        worst = max(worst, distance)
        if distance > args.tolerance:
            faults.append(f"{name}: at ({px:.3f}, {py:.3f}), {distance:.3f} um from ({x:.3f}, {y:.3f})")
        elif porient != orient:
            faults.append(f"{name}: orientation {porient}, scripted {orient}")
        elif status != "FIXED":
            faults.append(f"{name}: {status}, not FIXED")

    print(f"check_slices: {len(sites)} scripted registers, largest distance {worst:.3f} um "
          f"(limit {args.tolerance:.3f} um)")
    for fault in faults[:20]:
        print(f"check_slices: {fault}")
    if faults:
        print(f"check_slices: FAIL: {len(faults)} registers off their sites")
        return 1
    print("check_slices: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
