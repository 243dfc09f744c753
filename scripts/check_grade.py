#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_grade.py : hold buffers against the speed grade's goal
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
LOGS = "build/flow/logs/asap7/pomelo_psa/base"

# Goal of the 1.5 GHz grade (specification, section 16)
HOLD_BUFFERS = 2400

# A figure that misses may stand in signoff/pending under its own key, without
# a colon, with its figure and cause; a listed figure that meets its target
# fails, since its row must then go.
KEYS = {"hold buffers": "grade_hold_buffers"}

# Taps, fill and decap carry no logic and stay out of the cell count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"^hold\d+$")


def components(def_file):
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{def_file}: no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        raise ValueError(f"{def_file}: COMPONENTS declares {section.group(1)} cells, {len(found)} read")
    return found


def overflow(log_file):
    """Total overflow of the final congestion table of the global route."""
    with open(log_file) as handle:
        text = handle.read()
    tables = text.split("Final congestion report:")
    if len(tables) < 2:
        raise ValueError(f"{log_file}: no final congestion report")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", tables[-1], re.M)
    if not total:
        raise ValueError(f"{log_file}: the final congestion report has no Total row")
    return int(total.group(1))


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Hold the grade's hold-buffer count to its goal.")
    parser.add_argument("--def", dest="def_file", default=f"{RESULTS}/7_eco.def")
    parser.add_argument("--grt-log", default=f"{LOGS}/5_1_grt.log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        cells = components(args.def_file)
        tracks = overflow(args.grt_log)
        listed = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"check_grade: FAIL: {error}")
        return 1

    by_vt = collections.Counter()
    hold = 0
    for name, master in cells:
        if PHYSICAL.match(master):
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if match:
            by_vt[match.group(1)] += 1
        if HOLD_NAME.match(name):
            hold += 1
    total = sum(by_vt.values())
    if total == 0:
        print(f"check_grade: FAIL: no standard cells in {args.def_file}")
        return 1
    slvt = 100.0 * by_vt["SL"] / total

    # SLVT share and overflow are printed for the run record only; the
    # share's limit is held by check_vt_share.py.
    print(f"check_grade: SLVT share {slvt:.1f}% of {total} cells, global-route overflow {tracks} tracks")
    figures = [
        ("hold buffers", hold, HOLD_BUFFERS, f"{hold}"),
    ]
    status = 0
    open_count = 0
    for label, value, target, text in figures:
        met = value <= target
        key = KEYS[label]
        if met and key in listed:
            verdict = "FAIL"
            text += f", but {key} is listed in {args.pending}"
            status = 1
        elif met:
            verdict = "pass"
        elif key in listed:
            verdict = "open"
            open_count += 1
        else:
            verdict = "FAIL"
            status = 1
        print(f"check_grade: {verdict:4s} {label:14s} {text:10s} goal at most {target:g}")
    if status:
        print("check_grade: FAIL")
    elif open_count:
        print(f"check_grade: PASS, {open_count} open and listed in {args.pending}")
    else:
        print("check_grade: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
