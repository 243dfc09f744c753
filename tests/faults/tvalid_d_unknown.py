#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# tvalid_d_unknown.py : valid pin flop loads X in a netlist copy
# ------------------------------------------------------------------------------

import re
import sys

INSTANCE = r"\u_results.tvalid_pin_q$_SDFFE_PP0P_"

if len(sys.argv) != 3:
    raise SystemExit("usage: tvalid_d_unknown.py NETLIST COPY")
source, target = sys.argv[1:]

# D of the flop behind res_tvalid_o tied to X
with open(source) as handle:
    text = handle.read()
start = text.find(f" {INSTANCE} ")
if start < 0:
    raise SystemExit(f"tvalid_d_unknown: {INSTANCE} is not in {source}")
close = text.index(";", start)
body, count = re.subn(r"\.D\((?:\\\S+ |[^()]*)\)", ".D(1'bx)", text[start:close])
if count != 1:
    raise SystemExit(f"tvalid_d_unknown: {INSTANCE} has {count} D connections")

with open(target, "w") as handle:
    handle.write(text[:start] + body + text[close:])
print(f"tvalid_d_unknown: D of {INSTANCE} tied to 1'bx in {target}")
