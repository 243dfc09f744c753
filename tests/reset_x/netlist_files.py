#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# netlist_files.py : file list of the gate-level reset run
# ------------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scan"))
from gen_scan_tb import kit_models, write_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the routed netlist on RVT models and its file list.")
    parser.add_argument("--netlist", required=True, help="routed gate-level netlist")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--models", default="tb/models", help="folder of the SRAM models")
    parser.add_argument("--testbench", default="tests/reset_x/reset_x_tb.sv")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("netlist_files: FLOW_HOME is not set", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(args.out, "netlist.v")
    try:
        cells = kit_models(flow_home)
        macros = write_netlist(args.netlist, netlist)
    except (OSError, ValueError) as error:
        print(f"netlist_files: {error}", file=sys.stderr)
        return 1

    # SRAMs on their behavioural models, as in the RTL run
    if not macros:
        print(f"netlist_files: {args.netlist} instantiates no SRAM macro", file=sys.stderr)
        return 1
    memories = []
    for macro in macros:
        model = os.path.join(args.models, macro + ".sv")
        if not os.path.isfile(model):
            print(f"netlist_files: no model of {macro} in {args.models}", file=sys.stderr)
            return 1
        memories.append(model)

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in cells + [netlist] + memories + [args.testbench]:
            handle.write(os.path.abspath(path) + "\n")

    print(f"netlist_files: {os.path.basename(args.netlist)} with {len(macros)} SRAM models "
          f"({', '.join(macros)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
