#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_list.py : spare cells of the routed block
# ------------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

import check_spares

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/*_LVT_TT_*.lib*")
POWER_UNITS = {"W": 1e9, "mW": 1e6, "uW": 1e3, "nW": 1.0, "pW": 1e-3, "fW": 1e-6}


def read_spares(layout, pins):
    """Module, name, master, place and clock of every spare cell, the clock
    traced as the spare check does it."""
    spares = []
    for name, master in layout["masters"].items():
        if not name.startswith("spare_"):
            continue
        match = check_spares.SPARE_NAME.match(name)
        if not match or name not in layout["places"]:
            raise check_spares.Unreadable(f"spare cell {name} not understood or not placed")
        _, x, y, _ = layout["places"][name]
        clock = "-"
        if check_spares.REGISTER.match(master):
            clock = check_spares.CLOCK_PORTS[check_spares.spare_clock(layout, pins, name)]
            clock += "," + clock_gate(layout, pins, name)
        spares.append((int(match.group(1)), name, master, x, y, clock))
    return spares


def clock_gate(layout, pins, name):
    """First clock gate above a flip-flop's clock pin: the path gate's path,
    "enable" for an inferred gate, or "ungated"."""
    net = check_spares.only_net(layout, name, "CLK")
    for _ in range(check_spares.TRACE_LIMIT):
        found = check_spares.drivers(layout, pins, net)
        if len(found) != 1 or found[0][0] == "PIN":
            return "ungated"
        cell, _ = found[0]
        master = layout["masters"][cell]
        if check_spares.CLOCK_GATE.match(master):
            path = re.match(r"^g_path\[(\d)\]\.u_path\.u_clock_gate\.u_icg$", check_spares.plain(cell))
            return f"path{path.group(1)}" if path else "enable"
        inputs = [pin for pin, (direction, _) in pins[master].items() if direction == "INPUT"]
        if len(inputs) != 1:
            raise check_spares.Untraceable(f"{check_spares.plain(cell)} ({master}) on the clock of {name}")
        net = check_spares.only_net(layout, cell, inputs[0])
    raise check_spares.Untraceable(f"the clock of {name} is more than {check_spares.TRACE_LIMIT} cells deep")


def read_leakage(paths, masters):
    """Leakage of each master in nW: cell_leakage_power where the library
    gives it, else the sum of the cell's leakage_power groups without a when
    condition. The kit's libraries give only the latter."""
    leakage = {}
    corner = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        known = set(leakage)
        unit = cell = group = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                stripped = line.strip()

                # Library header
                if stripped.startswith("leakage_power_unit"):
                    match = re.search(r'"\s*([\d.]+)\s*(\w+)\s*"', stripped)
                    if not match or match.group(2) not in POWER_UNITS:
                        raise ValueError(f"{path}: leakage unit not understood: {stripped}")
                    unit = float(match.group(1)) * POWER_UNITS[match.group(2)]
                    continue
                if stripped.startswith(("nom_voltage", "nom_temperature")):
                    corner.setdefault(stripped.split()[0], stripped.split(":")[1].strip(" ;"))
                    continue

                # Cells of the spare plan, each from its first library
                if stripped.startswith("cell ("):
                    name = stripped[6:].split(")")[0].strip(' "')
                    cell = name if name in masters and name not in known else None
                    if cell and unit is None:
                        raise ValueError(f"{path}: no leakage_power_unit ahead of {name}")
                    continue
                if cell is None:
                    continue
                if stripped.startswith("cell_leakage_power"):
                    leakage[cell] = ("cell", float(stripped.split(":")[1].strip(" ;")) * unit)
                elif stripped.startswith("leakage_power"):
                    group = {"value": 0.0, "when": False}
                elif group is not None:
                    if stripped.startswith("value"):
                        group["value"] = float(stripped.split(":")[1].strip(" ;"))
                    elif stripped.startswith("when"):
                        group["when"] = True
                    elif stripped.startswith("}"):
                        if not group["when"] and leakage.get(cell, ("groups",))[0] == "groups":
                            previous = leakage.get(cell, ("groups", 0.0))[1]
                            leakage[cell] = ("groups", previous + group["value"] * unit)
                        group = None
    return {cell: value for cell, (_, value) in leakage.items()}, corner


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a layout, for the hand-off views.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--config", default="flow/config.mk", help="layout flow settings, for the SRAM LEFs")
    parser.add_argument("--lef", nargs="+",
                        help="cell and macro LEFs (default: the cell LEFs and those of MACRO_NAMES)")
    parser.add_argument("--liberty", nargs="+", default=sorted(glob.glob(LIBERTY)),
                        help="Liberty files of the typical corner")
    parser.add_argument("--used", metavar="FILE", help="spares used by a metal-only change, one name to a line")
    arguments = parser.parse_args()

    try:
        sizes, pins = check_spares.read_lefs(arguments.lef or check_spares.library_lefs(arguments.config))
        spares = sorted(read_spares(check_spares.read_def(arguments.def_file), pins))
        used = check_spares.read_used(arguments.used) if arguments.used else set()
    except (OSError, check_spares.Unreadable, check_spares.Untraceable) as error:
        sys.exit(f"spare_list: {error}")
    unknown = used - {name for _, name, _, _, _, _ in spares}
    if unknown:
        sys.exit(f"spare_list: used spares not in the layout: {' '.join(sorted(unknown))}")
    if not spares:
        sys.exit(f"spare_list: no spare cells in {arguments.def_file}")
    if not arguments.liberty:
        sys.exit(f"spare_list: no Liberty file matches {LIBERTY}")
    masters = {master for _, _, master, _, _, _ in spares}
    try:
        leakage, corner = read_leakage(arguments.liberty, masters)
    except (OSError, ValueError) as error:
        sys.exit(f"spare_list: {error}")
    for master in sorted(masters):
        if master not in sizes:
            sys.exit(f"spare_list: no LEF size for {master}")
        if master not in leakage:
            sys.exit(f"spare_list: no leakage for {master} in the typical Liberty files")

    # One line per cell, by module
    modules = len({module for module, _, _, _, _, _ in spares})
    area = sum(sizes[master][0] * sizes[master][1] for _, _, master, _, _, _ in spares)
    power = sum(leakage[master] for _, _, master, _, _, _ in spares)
    width = max(len(name) for _, name, _, _, _, _ in spares)
    with open(arguments.output, "w") as output:
        output.write("# generated by make views (scripts/spare_list.py) from the routed block; do not edit\n")
        output.write(f"# {'instance':<{width - 2}} {'cell':<22} {'x (um)':>9} {'y (um)':>9} {'module':>6} {'clock':<12}"
                     f"{'  use' if used else ''}\n")
        for module, name, master, x, y, clock in spares:
            mark = ("  used" if name in used else "  free") if used else ""
            output.write(f"{name:<{width}} {master:<22} {x:>9.3f} {y:>9.3f} {module:>6} {clock:<12}{mark}\n")
        output.write(f"# {modules} modules, {len(spares)} cells, {area:.3f} um2, leakage {power:.1f} nW "
                     f"(typical corner, {corner.get('nom_voltage', '?')} V, "
                     f"{corner.get('nom_temperature', '?')} C)\n")
        if used:
            complete = {module for module, _, _, _, _, _ in spares} - {
                module for module, name, _, _, _, _ in spares if name in used}
            output.write(f"# {len(used)} cells used by a metal-only change, in "
                         f"{modules - len(complete)} modules; {len(complete)} modules untouched\n")


if __name__ == "__main__":
    main()
