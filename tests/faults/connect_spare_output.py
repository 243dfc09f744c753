#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# connect_spare_output.py : one spare gate output on a signal net
# ------------------------------------------------------------------------------

import os
import re

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
PIN = "Y"

path = f"{RESULTS}/7_eco.def"
component = re.compile(r"^\s*- (spare_\d+_nand2_0) ")
signal_net = re.compile(r"^(\s*- )(\S+)( \(.*\+ USE SIGNAL.*)$", re.S)

# First spare NAND2 of the layout, then the first signal net of two pins or
# more whose connections stand on its first line
spare = net = None
section = None
with open(path) as source, open(path + ".new", "w") as target:
    for line in source:
        if line.startswith(("COMPONENTS ", "NETS ", "END ")):
            section = line.split()[0]
        elif section == "COMPONENTS" and spare is None:
            match = component.match(line)
            if match:
                spare = match.group(1)
        elif section == "NETS" and spare and net is None:
            match = signal_net.match(line)
            if match and not match.group(2).startswith("spare_") and match.group(3).count("(") >= 2:
                net = match.group(2)
                line = f"{match.group(1)}{net} ( {spare} {PIN} ){match.group(3)}"
        target.write(line)

if spare is None or net is None:
    os.remove(path + ".new")
    raise SystemExit(f"connect_spare_output: no spare NAND2 or no signal net in {path}")
os.replace(path + ".new", path)
print(f"connect_spare_output: {spare} {PIN} joined to net {net.replace(chr(92), '')}")
