#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# prove.py : eqcheck proof of one netlist against the RTL
# ------------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"prove.py: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, work, log_name, timeout=None):
    with open(work / log_name, "w") as log:
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (see {work / log_name})")
    return result.returncode


def remove_port(text, port):
    # The port goes from the module header, and its declaration becomes a wire
    # so that the cells that drive it stay connected.
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail("no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail(f"the netlist has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {port} in the netlist")
    return text


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--build", default="build/equiv")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--hints")
parser.add_argument("--built-from", help="database that the netlist was written from")
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=1800)
parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
args = parser.parse_args()

project = Path.cwd()
design = json.loads(Path(args.design).read_text())
rtl_files = [str((project / name).resolve()) for name in design["files"]]
if not rtl_files:
    fail(f"{args.design} lists no RTL files")
for name in rtl_files + args.lib + [args.netlist]:
    if not Path(name).is_file():
        fail(f"missing input {name}")

# A netlist built before the last RTL edit would be compared with other RTL
built = args.built_from or args.netlist
built_time = Path(built).stat().st_mtime
newer = [name for name in rtl_files if Path(name).stat().st_mtime > built_time]
if newer:
    fail(f"{built} is older than {', '.join(newer)}: build it again first")

# ------------------------------------------------------------------------------
# Work folder
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input one level down.
Path(args.build).mkdir(parents=True, exist_ok=True)
work = Path(args.build).resolve() / args.name
shutil.rmtree(work, ignore_errors=True)
(work / "in").mkdir(parents=True)
start = time.monotonic()

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

reference = ["gatesyn", "ref", "--top", design["top"], "--threads", str(args.threads),
             "--ignore-assertions", "-o", "in/ref.v", "--findings", "in/ref.findings"]
for library in args.lib:
    reference += ["--lib", str(Path(library).resolve())]
for port in args.remove_port:
    reference += ["--remove-port", port]
if run(reference + rtl_files, work, "ref.log") != 0 or not (work / "in/ref.v").is_file():
    fail(f"the reference was not written (see {work / 'ref.log'})")

findings = {}
for line in (work / "in/ref.findings").read_text().splitlines():
    if line.strip() and not line.startswith("/*"):
        kind = line.split()[0]
        findings[kind] = findings.get(kind, 0) + 1
if "stop" in findings:
    fail(f"the reference was stopped (see {work / 'in/ref.findings'})")
notes = {kind: count for kind, count in findings.items()
         if kind not in ("wire", "memory", "module", "file", "box")}
print(f"prove.py: reference written, findings {notes or 'none'}")

# ------------------------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------------------------

text = Path(args.netlist).read_text()
for port in args.remove_port:
    text = remove_port(text, port)

# Fill, tap and decap cells have no pins and no function
text, dropped = re.subn(r"^\s*\w+\s+\\?\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
(work / "in/netlist.v").write_text(text)
print(f"prove.py: netlist {args.netlist}, {dropped} cells without pins left out")

hints = []
if args.hints and Path(args.hints, "hints.lec").is_file():
    shutil.copytree(args.hints, work / "in/hints")
    hints = ["in/hints"]
    print(f"prove.py: hints from {args.hints}")
else:
    print("prove.py: no synthesis hints, the search runs unguided")

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

boxes = "in/ref.v.boxes"
job = [
    "input_paths:",
    f"  - ['in/ref.v', '{boxes}']",
    f"  - ['in/netlist.v', '{boxes}']",
    f"verilog_design1_top: '{design['top']}'",
    f"verilog_design2_top: '{design['top']}'",
    f"liberty_files: {quoted_list(str(Path(library).resolve()) for library in args.lib)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted_list(clock['port'] for clock in design['clocks'])}",
    # Two asynchronous clocks: glitches on clocks and resets and the
    # crossings between the domains are not judged by this proof.
    "control_rule: off",
]
if args.constant:
    pairs = ", ".join(f"{name}: {value}" for name, value in
                      (item.split("=", 1) for item in args.constant))
    job.append(f"constants: {{{pairs}}}")
if hints:
    job.append(f"hints: {quoted_list(hints)}")
job += [
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
(work / "job.yaml").write_text("\n".join(job) + "\n")

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Exit 0 is a proof, 1 a difference, 2 no answer and 3 to 5 a refused input
# or a tool fault. Only the exit that was asked for passes.
code = run(["eqcheck", "--config", "job.yaml"], work, "eqcheck.out", timeout=args.wall + 600)
seconds = time.monotonic() - start
verdict = ""
for line in (work / "eqcheck.out").read_text().splitlines():
    if "Verdict:" in line:
        verdict = line.split("Verdict:", 1)[1].strip()
print(f"prove.py: {args.name}: exit {code} after {seconds:.0f} s: {verdict or 'no verdict line'}")

expected, word = (0, "EQUIVALENT") if args.expect == "equivalent" else (1, "NOT-EQUIVALENT")
if code != expected or not verdict.startswith(word):
    fail(f"{args.name}: expected exit {expected} ({args.expect}), see {work / 'eqcheck.out'}")
print(f"prove.py: {args.name}: {args.expect}, as expected")
