#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# trim_core_rows.py : core north edge 3 um low
# ------------------------------------------------------------------------------

import os
import re

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
TRIM_UM = 3.0
ROW_HEIGHT_UM = 0.27

path = f"{RESULTS}/2_floorplan.def"
with open(path) as handle:
    lines = handle.readlines()
scale = next(int(match.group(1)) for line in lines
             if (match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)))
row = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) ")

# Rows whose top lies in the band below the north edge
tops = [int(match.group(1)) / scale + ROW_HEIGHT_UM for line in lines if (match := row.match(line))]
limit = max(tops) - TRIM_UM
kept = [line for line in lines
        if not ((match := row.match(line)) and int(match.group(1)) / scale + ROW_HEIGHT_UM > limit)]

with open(path + ".new", "w") as handle:
    handle.writelines(kept)
os.replace(path + ".new", path)
print(f"trim_core_rows: {len(lines) - len(kept)} rows removed above y {limit:.2f} um")
