#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco2_netlist.py : spare cells and connections of revision 2
# ------------------------------------------------------------------------------

import argparse
import heapq
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402

# ------------------------------------------------------------------------------
# The change
# ------------------------------------------------------------------------------

# Existing pins go by their names in the release 1.3 netlist. The expected
# master of each is checked, so that a rebuilt database whose names have
# moved stops the stage instead of wiring the wrong logic.
PINS = {
    "bit5_term":     ("u_apb_regs._1377_", "Y", "OA331x1_ASAP7_75t_L"),
    "bit5_gate":     ("u_apb_regs._1378_", "B", "NAND2x1_ASAP7_75t_L"),
    "bit4_data":     ("u_apb_regs._1152_", "Y", "INVx1_ASAP7_75t_L"),
    "id_read_n":     ("u_apb_regs._1150_", "Y", "OR5x2_ASAP7_75t_L"),
    "bit4_register": ("u_apb_regs.rdata_bit4_q$_DFFE_PP_", "D", "SDFHx1_ASAP7_75t_L"),
    "request_0_n":   ("u_results.req_q[0]$_SDFF_PP0_", "QN", "SDFHx1_ASAP7_75t_L"),
    "saturated_0_n": ("g_path[0].u_path.u_window.saturated_q$_SDFFE_PP0P_", "QN", "SDFHx1_ASAP7_75t_L"),
    "saturated_1_n": ("g_path[1].u_path.u_window.saturated_q$_SDFFE_PP0P_", "QN", "SDFHx1_ASAP7_75t_L"),
    "header_bit16":  ("u_results.header_q[16]$_DFFE_PP_", "D", "SDFHx1_ASAP7_75t_L"),
}

# Gates of each group come from one module, the nearest complete one to the
# pins that the group joins.
#   id_bits        ID bit 5 gains the ID read, bit 4 loses it; the term
#                  of bit 5 is taken before its last gate, whose output
#                  runs on upper layers to the register
#   header_select  saturated[pick] for header bit 16, pick = 0 when req_q[0]
GROUPS = {
    "id_bits": {
        "near":  ["bit5_term", "bit5_gate", "bit4_data", "id_read_n", "bit4_register"],
        "cells": {"inv": 2, "nand2": 2},
    },
    "header_select": {
        "near":  ["saturated_0_n", "saturated_1_n"],
        "cells": {"oai22": 1, "inv": 1},
    },
}

# Each new net: its name, its driver and its loads. A pin is a name of PINS,
# a group cell (GROUP.KIND.INDEX.PIN), or a buffer chain's end. A chain runs
# from its driver to its loads through spare BUFx4s, one a module.
NETS = [
    # bit 5 = NAND2(a, b) | id_read = NAND2(a, b & id_read_n), b = bit5_term
    ("eco2_bit5_term_n", "id_bits.nand2.0.Y", ["id_bits.inv.0.A"]),
    ("eco2_bit5_term",   "id_bits.inv.0.Y", ["bit5_gate"]),

    # bit 4 = bit4_data & ~id_read = ~NAND2(bit4_data, id_read_n)
    ("eco2_bit4_next_n", "id_bits.nand2.1.Y", ["id_bits.inv.1.A"]),
    ("eco2_bit4_next",   "id_bits.inv.1.Y", ["bit4_register"]),

    # header bit 16 = OAI22(~req0, ~sat0, req0, ~sat1)
    ("eco2_request_0",   "header_select.inv.0.Y", ["header_select.oai22.0.B1"]),
    ("eco2_header_bit16", "header_select.oai22.0.Y", ["header_bit16"]),
]

# Loads added to existing nets
TAPS = [
    ("bit5_term", ["id_bits.nand2.0.A"]),
    ("bit4_data", ["id_bits.nand2.1.A"]),
    ("id_read_n", ["id_bits.nand2.0.B", "id_bits.nand2.1.B"]),
    ("request_0_n", ["header_select.oai22.0.A1", "header_select.inv.0.A"]),
    ("saturated_0_n", ["header_select.oai22.0.A2"]),
    ("saturated_1_n", ["header_select.oai22.0.B2"]),
]

# Connections longer than a buffer hop get spare buffers: (net, first hop
# limit near the driver or None). The first buffer of the request keeps the
# new wire off the arbitration logic that req_q[0] drives.
CHAINS = {
    "eco2_header_bit16": None,
    "request_0_n": 25.0,
}

# Kinds of the spare plan, by master
KINDS = {"INVx2": "inv", "NAND2x1": "nand2", "NOR2x1": "nor2", "AOI21x1": "aoi21", "OAI21x1": "oai21",
         "AOI22x1": "aoi22", "OAI22x1": "oai22", "XOR2x1": "xor2", "XNOR2x1": "xnor2", "BUFx4": "buf",
         "SDFHx1": "sdfh", "TIELOx1": "tie"}
INPUTS = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "aoi21": ["A1", "A2", "B"],
          "oai21": ["A1", "A2", "B"], "aoi22": ["A1", "A2", "B1", "B2"], "oai22": ["A1", "A2", "B1", "B2"],
          "xor2": ["A", "B"], "xnor2": ["A", "B"], "buf": ["A"]}

SPARE_LINE = re.compile(r"^(spare_\d+_\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s+(\S+)\s*$")


class ChangeError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_spares(path):
    modules = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = SPARE_LINE.match(line)
            if not match:
                raise ChangeError(f"{path}: line not understood: {line.strip()}")
            name, master, x, y, module, _ = match.groups()
            kind = KINDS.get(master.split("_")[0])
            if kind is None:
                raise ChangeError(f"{path}: {name} has a master outside the spare plan: {master}")
            modules.setdefault(int(module), []).append((name, kind, float(x), float(y)))
    if not modules:
        raise ChangeError(f"{path}: no spare cells")
    return modules


def read_layout(path):
    """Masters, places and orientations of all cells, and the net of every pin."""
    components, pin_net = {}, {}
    section, statement, net = None, [], None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith(("COMPONENTS ", "NETS ")):
                    section = stripped.split()[0]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text)
                if match:
                    name = check_spares.plain(match.group(1))
                    components[name] = (match.group(2), int(match.group(3)) / scale,
                                        int(match.group(4)) / scale, match.group(5))
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = check_spares.plain(stripped.split()[1])
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if net is None:
                    continue
                head = re.split(r"[+;]", stripped, maxsplit=1)[0]
                for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    pin_net[(check_spares.plain(cell), pin)] = net
                if "+" in stripped or ";" in stripped:
                    net = None
    return components, pin_net


# ------------------------------------------------------------------------------
# Choice of spares
# ------------------------------------------------------------------------------

def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def crosses(a, b, banks, vertical_over=False):
    """Whether both L-shaped routes from a to b cross a bank, whose lower
    four metal layers are blocked. With M5 a vertical leg may pass over."""
    def leg_hits(p, q):
        if vertical_over and p[0] == q[0]:
            return False
        x0, x1 = sorted((p[0], q[0]))
        y0, y1 = sorted((p[1], q[1]))
        return any(x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0 for bx0, by0, bx1, by1 in banks)
    corners = [(b[0], a[1]), (a[0], b[1])]
    return all(leg_hits(a, c) or leg_hits(c, b) for c in corners)


def pick_group(name, group, places, modules, used):
    near = [places[key] for key in group["near"]]
    centre = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
    best = None
    for module in sorted(modules):
        cells = modules[module]
        free = {}
        for cell, kind, x, y in cells:
            if cell not in used:
                free.setdefault(kind, []).append((cell, x, y))
        if any(len(free.get(kind, [])) < count for kind, count in group["cells"].items()):
            continue
        mx = sum(c[2] for c in cells) / len(cells)
        my = sum(c[3] for c in cells) / len(cells)
        distance = manhattan(centre, (mx, my))
        if best is None or distance < best[0]:
            best = (distance, module, free, (mx, my))
    if best is None:
        raise ChangeError(f"no module has the cells of group {name}")
    distance, module, free, middle = best
    chosen = {}
    for kind, count in sorted(group["cells"].items()):
        for index, (cell, x, y) in enumerate(sorted(free[kind])[:count]):
            chosen[f"{name}.{kind}.{index}"] = (cell, module, kind, (x, y))
            used.add(cell)
    return chosen, module, centre, distance


def pick_chain(start, ends, modules, used, banks, hop, first_hop, vertical_over):
    """Spare buffers from start to the centre of the ends: the fewest hops
    of at most hop um, then the shortest length, every hop clear of banks."""
    goal = (sum(p[0] for p in ends) / len(ends), sum(p[1] for p in ends) / len(ends))
    buffers = []
    for module in sorted(modules):
        for cell, kind, x, y in modules[module]:
            if kind == "buf" and cell not in used:
                buffers.append((cell, module, (x, y)))
    nodes = [("start", None, start)] + buffers + [("goal", None, goal)]
    queue = [(0, 0.0, 0, [0])]
    best = {}
    while queue:
        hops, length, index, path = heapq.heappop(queue)
        if index == len(nodes) - 1:
            return [nodes[i] for i in path[1:-1]], length + 0.0
        if best.get(index, (1e9, 1e9)) <= (hops, length):
            continue
        best[index] = (hops, length)
        here = nodes[index][2]
        limit = first_hop if (index == 0 and first_hop) else hop
        for other in range(1, len(nodes)):
            if other in path:
                continue
            there = nodes[other][2]
            step = manhattan(here, there)
            if step > limit and not (other == len(nodes) - 1 and index != 0 and step <= hop):
                continue
            if other == len(nodes) - 1 and index == 0 and first_hop:
                continue
            if crosses(here, there, banks, vertical_over):
                continue
            heapq.heappush(queue, (hops + 1, length + step, other, path + [other]))
    raise ChangeError(f"no chain of spare buffers from {start} to {goal} within {hop} um a hop")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Choose the spare cells of revision 2 and list its connections.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of release 1.3")
    parser.add_argument("--spares", required=True, help="spare list of release 1.3")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--hop", type=float, default=80.0, help="longest buffer hop, um")
    parser.add_argument("--over-banks", action="store_true",
                        help="let a buffer hop run upright over the bank row, on M5")
    parser.add_argument("-o", "--output", required=True, help="change as JSON")
    parser.add_argument("--report", required=True, help="readable list of the change")
    parser.add_argument("--used", required=True, help="spare cells used, one a line, for the spare check")
    arguments = parser.parse_args()

    try:
        modules = read_spares(arguments.spares)
        components, pin_net = read_layout(arguments.def_file)
        sizes, _ = check_spares.read_lefs(arguments.lef)
    except (OSError, ChangeError, KeyError) as error:
        sys.exit(f"eco2_netlist: {error}")

    # Existing pins, their nets and places
    places, nets = {}, {}
    for key, (cell, pin, master) in PINS.items():
        if cell not in components:
            sys.exit(f"eco2_netlist: {cell} is not in {arguments.def_file}")
        if components[cell][0] != master:
            sys.exit(f"eco2_netlist: {cell} is {components[cell][0]}, not {master}")
        if (cell, pin) not in pin_net:
            sys.exit(f"eco2_netlist: {cell}/{pin} is on no net")
        width, height = sizes[master]
        places[key] = (components[cell][1] + width / 2, components[cell][2] + height / 2)
        nets[key] = pin_net[(cell, pin)]

    # The bank row with its pin channels, which hold the most overflow of
    # the release, is kept clear: chains run in the bands and the west region.
    banks = []
    for cell, (master, x, y, orient) in components.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            banks.append((x, y, x + width, y + height))
    if not banks:
        sys.exit(f"eco2_netlist: no banks in {arguments.def_file}")
    banks = [(min(b[0] for b in banks), min(b[1] for b in banks), max(b[2] for b in banks), max(b[3] for b in banks))]

    # Groups, then the buffers of each chain
    used = set()
    cells, report = {}, []
    for name in sorted(GROUPS):
        chosen, module, centre, distance = pick_group(name, GROUPS[name], places, modules, used)
        cells.update(chosen)
        report.append(f"group {name}: module {module}, {distance:.1f} um from the centre of its pins "
                      f"({centre[0]:.1f}, {centre[1]:.1f})")
    for key, (cell, module, kind, place) in cells.items():
        places[key] = place

    def where(ref):
        if ref in places:
            return places[ref]
        return places[ref.rsplit(".", 1)[0]]

    def pin_of(ref):
        if ref in PINS:
            return PINS[ref][0], PINS[ref][1]
        group_cell, pin = ref.rsplit(".", 1)
        return cells[group_cell][0], pin

    # Net list of the change: (name, driver, loads), existing or new
    change = []
    for name, driver, loads in NETS:
        change.append({"net": name, "new": True, "driver": driver, "loads": list(loads)})
    for key, loads in TAPS:
        change.append({"net": nets[key], "new": False, "driver": key, "loads": list(loads), "tap": key})

    # Buffer chains split a net into hops
    final = []
    for entry in change:
        chain_key = entry["net"] if entry["new"] else entry.get("tap")
        first_hop = CHAINS.get(chain_key, "none")
        if first_hop == "none":
            final.append(entry)
            continue
        start = where(entry["driver"])
        ends = [where(load) for load in entry["loads"]]
        buffers, length = pick_chain(start, ends, modules, used, banks, arguments.hop, first_hop,
                                     arguments.over_banks)
        base = entry["net"] if entry["new"] else f"eco2_{entry['tap']}"
        driver = entry["driver"]
        first = True
        for index, (cell, module, place) in enumerate(buffers):
            used.add(cell)
            key = f"chain.{base}.buf.{index}"
            cells[key] = (cell, module, "buf", place)
            places[key] = place
            hop_net = entry["net"] if (first and not entry["new"]) else f"{base}_{index}"
            final.append({"net": hop_net, "new": not (first and not entry["new"]), "driver": driver,
                          "loads": [f"{key}.A"], "tap": entry.get("tap") if first else None})
            driver = f"{key}.Y"
            first = False
        final.append({"net": f"{base}_{len(buffers)}" if not entry["new"] else entry["net"], "new": True,
                      "driver": driver, "loads": entry["loads"]})
        report.append(f"chain {base}: {len(buffers)} buffers, {length:.1f} um in Manhattan hops")

    # Moves of pins between nets
    moves, spares_used, lines = [], [], []
    for cell, module, kind, _ in sorted(cells.values()):
        spares_used.append({"cell": cell, "module": module, "kind": kind})
    for entry in final:
        entry["driver_pin"] = "/".join(pin_of(entry["driver"]))
        entry["load_pins"] = ["/".join(pin_of(load)) for load in entry["loads"]]
        points = [where(entry["driver"])] + [where(load) for load in entry["loads"]]
        entry["length_um"] = round(sum(manhattan(points[0], p) for p in points[1:]), 1)
        pins = [pin_of(entry["driver"])] if entry["new"] else []
        pins += [pin_of(load) for load in entry["loads"]]
        for cell, pin in pins:
            moves.append({"cell": cell, "pin": pin, "from": pin_net.get((cell, pin)), "to": entry["net"]})
        lines.append(f"{entry['net']:<32} {'new' if entry['new'] else 'tapped':<7} {entry['length_um']:7.1f} um  "
                     f"{entry['driver_pin']} -> {', '.join(entry['load_pins'])}")

    json.dump({"spares": spares_used, "moves": moves, "nets": final}, open(arguments.output, "w"), indent=1)
    with open(arguments.report, "w") as handle:
        handle.write("# generated by flow/scripts/eco2_netlist.py; do not edit\n")
        for line in report:
            handle.write(f"# {line}\n")
        handle.write(f"# spares used: {len(spares_used)}\n")
        for spare in spares_used:
            handle.write(f"spare {spare['cell']:<20} module {spare['module']:>3} {spare['kind']}\n")
        for move in moves:
            handle.write(f"move  {move['cell']}/{move['pin']}: {move['from']} -> {move['to']}\n")
        for line in lines:
            handle.write(f"net   {line}\n")
    with open(arguments.used, "w") as handle:
        handle.write("".join(f"{spare['cell']}\n" for spare in spares_used))
    print("\n".join(report))


if __name__ == "__main__":
    main()
