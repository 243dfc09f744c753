#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_to_west.py : one results pin on the west edge
# ------------------------------------------------------------------------------

import os
import re

RESULTS = "build/flow/results/asap7/pomelo_psa/base"

path = f"{RESULTS}/3_place.def"
with open(path) as handle:
    text = handle.read()
die = [int(value) for value in
       re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

# First results pin, mirrored from the east edge to the west edge
pins = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
entry = re.search(r"^\s*- (res_\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)[^;]*;", pins.group(0), re.M | re.S)
if not entry:
    raise SystemExit(f"pin_to_west: no placed res_ pin in {path}")
x = die[0] + die[2] - int(entry.group(2))
moved = pins.group(0)[entry.start():entry.end()].replace(f"( {entry.group(2)} {entry.group(3)} )",
                                                          f"( {x} {entry.group(3)} )")
text = text[:pins.start() + entry.start()] + moved + text[pins.start() + entry.end():]

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"pin_to_west: {entry.group(1)} moved from x {entry.group(2)} to {x}")
