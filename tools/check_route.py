#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_route.py : router violations, errors and routed slack
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True)
parser.add_argument("--logs", required=True)
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--name", default="pomelo_psa")
args = parser.parse_args()

problems = []


def read(path):
    if not path.is_file():
        print(f"check_route: FAIL missing {path}")
        sys.exit(1)
    return path.read_text(errors="replace").splitlines()


# ------------------------------------------------------------------------------
# Pending list
# ------------------------------------------------------------------------------

pending = set()
for line in read(Path(args.pending)):
    if line.strip() and not line.startswith("#"):
        key = line.split()[0]
        parts = key.split(":")
        if len(parts) >= 2 and parts[0] == args.name:
            pending.add(parts[1])

# ------------------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------------------

# Each violation is a type line followed by its sources and its box
violations = {}
drc_report = Path(args.reports) / "5_route_drc.rpt"
for number, line in enumerate(read(drc_report), 1):
    kind = re.match(r"violation type: (.+)$", line)
    if kind:
        violations[kind.group(1)] = violations.get(kind.group(1), 0) + 1
    elif not (line.strip() == ""
              or re.match(r"\s+srcs:", line)
              or re.match(r"\s+bbox = \([-\d.]+, [-\d.]+\) - \([-\d.]+, [-\d.]+\) on Layer \S+$", line)):
        print(f"check_route: FAIL unparsed line {number} of {drc_report}: {line}")
        sys.exit(1)
total = sum(violations.values())
print(f"check_route: router violations {total} {violations or ''}".rstrip())
if total and "routing" not in pending:
    problems.append(f"{total} router violations, and signoff/pending lists no routing row")

# ------------------------------------------------------------------------------
# Errors in the route logs
# ------------------------------------------------------------------------------

# A stage that ended in an error, an open or an unconnected supply pin
route_logs = ["5_1_grt.log", "5_2_route.log"]
patterns = {
    "error": re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    "unrouted net": re.compile(r"unrouted|not routed|open net", re.I),
    "unconnected supply": re.compile(r"\[WARNING (?:PDN|ODB)-\d+\].*(?:not connected|unconnected|no global connect)", re.I),
}
for name in route_logs:
    for number, line in enumerate(read(Path(args.logs) / name), 1):
        for kind, pattern in patterns.items():
            if pattern.search(line):
                problems.append(f"{kind} in {name}:{number}: {line.strip()}")

# ------------------------------------------------------------------------------
# Routed slack
# ------------------------------------------------------------------------------

timing_report = Path(args.reports) / "5_route_timing.txt"
figures = {}
for line in read(timing_report):
    match = re.match(r"(worst slack max|tns max|worst slack min) (-?[\d.]+|INF)$", line)
    if match:
        figures[match.group(1)] = float(match.group(2)) if match.group(2) != "INF" else float("inf")
for figure in ("worst slack max", "tns max", "worst slack min"):
    if figure not in figures:
        print(f"check_route: FAIL no line '{figure}' in {timing_report}")
        sys.exit(1)
print(f"check_route: setup {figures['worst slack max']} ps (total {figures['tns max']} ps), "
      f"hold {figures['worst slack min']} ps")
if min(figures["worst slack max"], figures["worst slack min"]) < 0 and "slack" not in pending:
    problems.append("negative slack after routing, and signoff/pending lists no slack row")

for problem in problems:
    print(f"check_route: FAIL {problem}")
if problems:
    sys.exit(1)
print("check_route: pass")
