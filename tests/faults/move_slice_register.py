#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# move_slice_register.py : one slice register off its site
# ------------------------------------------------------------------------------

import os
import re

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
SHIFT_UM = 2.0

# First scripted register
with open(f"{RESULTS}/slices.txt") as handle:
    target = next(line.split(None, 3)[3].strip() for line in handle
                  if line.strip() and not line.startswith("#"))

# Move it east in the final DEF
path = f"{RESULTS}/7_eco.def"
with open(path) as handle:
    lines = handle.readlines()
scale = next(int(match.group(1)) for line in lines
             if (match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)))
place = re.compile(r"^(\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$", re.S)
for index, line in enumerate(lines):
    match = place.match(line)
    if match and match.group(2).replace("\\", "") == target:
        x = int(match.group(3)) + round(SHIFT_UM * scale)
        lines[index] = f"{match.group(1)}{x}{match.group(4)}"
        break
else:
    raise SystemExit(f"move_slice_register: {target} is not placed in {path}")

with open(path + ".new", "w") as handle:
    handle.writelines(lines)
os.replace(path + ".new", path)
print(f"move_slice_register: {target} moved {SHIFT_UM} um east")
