#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_vt_share.py : SLVT share of the final cells
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
LIMIT_PCT = 35.0

# Taps, fill and decap carry no logic and stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def count_masters(def_file):
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{def_file}: no COMPONENTS section")
    return collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of the final cells to its limit.")
    parser.add_argument("--def", dest="def_file", default=f"{RESULTS}/7_eco.def")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        masters = count_masters(args.def_file)
    except (OSError, ValueError) as error:
        print(f"check_vt_share: FAIL: {error}")
        return 1

    by_vt = collections.Counter()
    for master, count in masters.items():
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not match or PHYSICAL.match(master):
            continue
        by_vt[VT_NAMES.get(match.group(1), match.group(1))] += count
    total = sum(by_vt.values())
    if total == 0:
        print(f"check_vt_share: FAIL: no standard cells in {args.def_file}")
        return 1

    print("check_vt_share: cells by threshold voltage")
    for vt, count in sorted(by_vt.items()):
        print(f"check_vt_share:   {vt:5s} {count:8d} {100.0 * count / total:6.1f}%")
    share = 100.0 * by_vt["SLVT"] / total
    print(f"check_vt_share: SLVT {share:.1f}% of {total} cells (limit {args.limit:.1f}%)")
    if share > args.limit:
        print("check_vt_share: FAIL")
        return 1
    print("check_vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
