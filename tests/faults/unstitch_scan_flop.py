#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unstitch_scan_flop.py : one scan link left open
# ------------------------------------------------------------------------------

import os
import re

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
CHAIN = 3

# Middle flip-flop of the chain
with open(f"{RESULTS}/scan_chains.txt") as handle:
    cells = sorted((int(words[1]), words[3]) for words in (line.split(None, 3) for line in handle)
                   if len(words) == 4 and not words[0].startswith("#") and int(words[0]) == CHAIN)
if not cells:
    raise SystemExit(f"unstitch_scan_flop: chain {CHAIN} is not in scan_chains.txt")
position, target = cells[len(cells) // 2]
target = target.strip()

# Its scan input left unconnected in the final netlist
path = f"{RESULTS}/7_eco.v"
with open(path) as handle:
    text = handle.read()
instance = re.search(rf"\s(?:\\{re.escape(target)} |{re.escape(target)}\s)\s*\(", text)
if not instance:
    raise SystemExit(f"unstitch_scan_flop: {target} is not in {path}")
close = text.index(";", instance.end())
body, count = re.subn(r"\.SI\((?:\\\S+ |[^()]*)\)", ".SI()", text[instance.end():close])
if count != 1:
    raise SystemExit(f"unstitch_scan_flop: {target} has {count} SI connections")
text = text[:instance.end()] + body + text[close:]

with open(path + ".new", "w") as handle:
    handle.write(text)
os.replace(path + ".new", path)
print(f"unstitch_scan_flop: SI of {target} (chain {CHAIN} position {position}) left open")
