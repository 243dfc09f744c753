#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# swap_to_slvt.py : LVT cells swapped to SLVT past the share
# ------------------------------------------------------------------------------

import os
import re

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
SHARE_PCT = 36.0

# SLVT masters of the kit
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
with open(lef) as handle:
    slvt = set(re.findall(r"^MACRO (\S+)", handle.read(), re.M))

path = f"{RESULTS}/7_eco.def"
with open(path) as handle:
    lines = handle.readlines()
component = re.compile(r"^(\s*- \S+ )(\S+)(\s.*)$", re.S)
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))

# Logic cells by threshold voltage
logic = []
count = 0
for index in range(start + 1, end):
    match = component.match(lines[index])
    if not match or re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)):
        continue
    if not re.search(r"_ASAP7_75t_[A-Z]+$", match.group(2)):
        continue
    count += 1
    logic.append((index, match))
already = sum(1 for _, match in logic if match.group(2).endswith("_SL"))
needed = int(count * SHARE_PCT / 100.0) + 1 - already

# Swap LVT cells in DEF order
swapped = 0
for index, match in logic:
    if swapped >= needed:
        break
    master = match.group(2)
    twin = master[:-2] + "_SL"
    if master.endswith("_ASAP7_75t_L") and twin in slvt:
        lines[index] = f"{match.group(1)}{twin}{match.group(3)}"
        swapped += 1
if swapped < needed:
    raise SystemExit(f"swap_to_slvt: only {swapped} of {needed} LVT cells have an SLVT twin")

with open(path + ".new", "w") as handle:
    handle.writelines(lines)
os.replace(path + ".new", path)
print(f"swap_to_slvt: {swapped} LVT cells swapped, SLVT now {100.0 * (already + swapped) / count:.1f}% of {count}")
