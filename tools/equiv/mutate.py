#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutate.py : netlist copy with one gate changed
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--scope", default="u_apb_regs.")
parser.add_argument("--cell", default="XOR2x2_ASAP7_75t_L")
parser.add_argument("--into", default="XNOR2x2_ASAP7_75t_L")
args = parser.parse_args()

text = Path(args.netlist).read_text()
pattern = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+\\?" + re.escape(args.scope) + r"\S*)", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"mutate.py: no {args.cell} under {args.scope}")

text = text[:match.start()] + match.group(1) + args.into + match.group(2) + text[match.end():]
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
print(f"mutate.py: {match.group(2).strip()} changed from {args.cell} to {args.into}")
