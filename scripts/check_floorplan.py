#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : floorplan, pins and density against the plan
# ------------------------------------------------------------------------------
"""Holds a floorplanned and a placed DEF of pomelo_psa, and the layout flow's
settings, to the floorplan targets of the pomelo-psa specification, section 5.

Exits 1 on any miss and 2 when an input can't be read."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
DENSITY_LIMIT = 65.0

# Regions: the port column at the west edge, the west region up to the bank
# row, which stands across the middle of the core, the bands south and north
# of the row, the pin channel of each pair and the east column.
PORT_COLUMN_EAST = 6.0
BANK_CHANNEL = 8.0
EAST_COLUMN = 8.0
BANK_GAP = 0.1
EDGE_TOLERANCE = 0.1
LINE_PITCH = 0.768

MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                      "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Pin edge and read end of a bank by orientation. In R0 a bank has its pins
# on its west edge and its read pins at its foot. Each bank must turn its
# pins to its pair's channel and read to the south, since mirrored banks
# lose either their pin access or their lattice (run 13).
BANK_FACING = {"R0": ("west", "south"), "MY": ("east", "south"),
               "MX": ("west", "north"), "R180": ("east", "north")}
READ_END = {0: "south", 1: "south"}
STATE_ORDER = [(0, 0), (1, 0), (0, 2), (1, 2)]

# Scan: chains 0 to 14 on the core clock, chain 15 on the APB clock, and
# the core chains within 2% of their mean length
CHAIN_CLOCKS = ["clk_i"] * 15 + ["apb_pclk_i"]
CHAIN_BALANCE = 0.02

NORTH_PORTS = ("apb_", "scan_")
NORTH_SINGLES = ("clk_i", "rst_ni")

BANK = re.compile(r"^g_path\[(\d+)\]\.u_path\.u_(compare|welford)\.g_bank\[(\d)\]\.u_bank\.u_macro$")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_lines(paths):
    """Bottom and top of each macro's lowest VSS line on M4, in R0."""
    lines = {}
    for path in paths:
        with open(path) as lef:
            macro = pin = layer = None
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif pin == "VSS" and layer == "M4" and words[0] == "RECT" and len(words) >= 5:
                    bottom, top = float(words[2]), float(words[4])
                    if macro not in lines or bottom < lines[macro][0]:
                        lines[macro] = (bottom, top)
    return lines


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, blockages, regions and groups of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [],
              "regions": {}, "groups": {}, "special_layers": defaultdict(float)}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    dbu = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no DIEAREA")
    design["die"] = [int(value) / dbu for value in match.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        design["components"][name] = (master, status, x, y, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no PINS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(words[1])] = (
            layer.group(1) if layer else None,
            int(place.group(2)) / dbu if place else None,
            int(place.group(3)) / dbu if place else None)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "- PLACEMENT" not in entry:
                continue
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            partial = re.search(r"\+ PARTIAL ([\d.]+)", entry)
            kind = "soft" if "+ SOFT" in entry else f"partial {float(partial.group(1)):g}" if partial else "hard"
            if box:
                design["blockages"].append((kind, [int(value) / dbu for value in box.groups()]))

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            boxes = [[int(value) / dbu for value in box] for box in
                     re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
            design["regions"][words[1]] = boxes

    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            region = re.search(r"\+ REGION (\S+)", entry)
            members = [unescape(word) for word in words[2:] if not word.startswith("+")
                       and (not region or word != region.group(1))]
            design["groups"][words[1]] = (region.group(1) if region else None, members)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for wire in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                section.group(1)):
            layer, width = wire.group(1), int(wire.group(2)) / dbu
            x0, y0 = int(wire.group(3)), int(wire.group(4))
            x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
            y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
            length = (abs(x1 - x0) + abs(y1 - y0)) / dbu
            design["special_layers"][(layer, width >= 0.5)] += length
    return design


def read_make_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, ok, text):
        self.checks += 1
        if not ok:
            self.failures += 1
        print(f"{'ok  ' if ok else 'FAIL'} {text}")


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise Unreadable("the DEF has no rows")
    height = 0.27
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def utilization(design, sizes, core):
    """Cells, taps and macros over the core, each scan flip-flop counted at
    the size of the plain flip-flop that synthesis gave, since the outline
    was derived from the synthesized netlist."""
    area = 0.0
    for master, _, _, _, _ in design["components"].values():
        master = re.sub(r"^SDFHx(\d)", r"DFFHQNx\1", master)
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def bank_placements(design, sizes, report):
    banks = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        match = BANK.match(name)
        if not match:
            if master.startswith("fakeram"):
                report.check(False, f"macro {name} is no reference or state bank")
            continue
        width, height = sizes[master]
        banks[(int(match.group(1)), match.group(2), int(match.group(3)))] = {
            "name": name, "master": master, "status": status, "orient": orient,
            "box": (x, y, x + width, y + height) if x is not None else None}
    return banks


def check_outline(report, core, settings):
    width, height = core[2] - core[0], core[3] - core[1]
    report.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (target {ASPECT} +-{ASPECT_TOLERANCE})")
    report.check(width > height, "long edges north and south")
    configured = [float(value) for value in settings.get("CORE_AREA", "").split()]
    report.check(len(configured) == 4 and all(abs(a - b) < 0.01 for a, b in zip(configured, core)),
                 f"rows span the configured core area {settings.get('CORE_AREA')}")


def bank_row(banks):
    """West, south, east and north edges of the bank row."""
    boxes = [bank["box"] for bank in banks.values() if bank["box"]]
    if not boxes:
        raise Unreadable("no bank is placed")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def face_to_face(banks):
    """Pairs keyed by (unit, first index, path), each (west bank, east bank)."""
    pairs = {}
    for (path, unit, index), west in banks.items():
        east = banks.get((path, unit, index + 1))
        if index in (0, 2) and east and west["box"] and east["box"]:
            pairs[(unit, index, path)] = (west, east)
    return pairs


def line_phase(bank, sizes, lines):
    """Height of a placed bank's VSS lines above a multiple of the line pitch."""
    bottom, top = lines[bank["master"]]
    if MACRO_ORIENTATIONS.get(bank["orient"]) in ("MX", "R180"):
        bottom = sizes[bank["master"]][1] - top
    return (bank["box"][1] + bottom) % LINE_PITCH


def check_banks(report, banks, core, sizes, lines):
    paths = sorted({key[0] for key in banks})
    report.check(len(banks) == 8 * len(paths) and len(paths) >= 1,
                 f"{len(banks)} banks for {len(paths)} path(s), 8 each")
    for (path, _, index), bank in sorted(banks.items()):
        orient = MACRO_ORIENTATIONS.get(bank["orient"], bank["orient"])
        facing = BANK_FACING.get(orient, ("nowhere", "nowhere"))
        planned = ("east" if index % 2 == 0 else "west", READ_END.get(path))
        report.check(facing == planned and bank["status"] in ("FIXED", "FIRM", "COVER"),
                     f"{bank['name']} placed {orient} ({bank['status']}), pins {facing[0]} and read pins "
                     f"{facing[1]} (planned {planned[0]} and {planned[1]})")
    if any(bank["box"] is None for bank in banks.values()):
        report.check(False, "every bank placed")
        return
    row = bank_row(banks)

    # The row across the middle, with the east column free
    rows = {path: [bank["box"] for (bank_path, unit, _), bank in banks.items()
                   if unit == "welford" and bank_path == path] for path in paths}
    level = all(abs(box[1] - boxes[0][1]) < 0.01 for boxes in rows.values() for box in boxes)
    low, high = rows[paths[0]][0][1], rows[paths[0]][0][3]
    centre = (core[1] + core[3]) / 2
    report.check(level and abs((low + high) / 2 - centre) <= 0.1,
                 f"state banks of each path in one row, path {paths[0]}'s from y {low:.2f} to {high:.2f}, "
                 f"centred on the core ({centre:.2f})")
    report.check(core[2] - row[2] >= EAST_COLUMN - EDGE_TOLERANCE,
                 f"east column of {core[2] - row[2]:.2f} um beside the row (at least {EAST_COLUMN:g})")

    # Supply lines of every bank on one lattice
    origin = line_phase(banks[(paths[0], "welford", 0)], sizes, lines)
    off = []
    for (path, _, _), bank in sorted(banks.items()):
        offset = (line_phase(bank, sizes, lines) - origin) % LINE_PITCH
        if min(offset, LINE_PITCH - offset) > 0.001:
            off.append(f"{bank['name']} ({offset:+.3f})" if offset < LINE_PITCH / 2
                       else f"{bank['name']} ({offset - LINE_PITCH:+.3f})")
    report.check(not off, f"supply lines of every bank on one lattice of {LINE_PITCH} um ({len(off)} off)"
                 + (f": {', '.join(off[:4])}" if off else ""))

    # Reference columns: path 0 below, level with its state banks, path 1 above
    for index in range(4):
        below, above = banks.get((0, "compare", index)), banks.get((1, "compare", index))
        if not below or not above:
            continue
        report.check(abs(below["box"][0] - above["box"][0]) < 0.01 and above["box"][1] > below["box"][3]
                     and abs(below["box"][1] - low) < 0.01,
                     f"reference banks {index} of both paths in one column, path 0 below, "
                     f"{above['box'][1] - below['box'][3]:.3f} um apart")

    # Face-to-face pairs, pins across one channel
    pairs = face_to_face(banks)
    for (unit, first, path), (west, east) in sorted(pairs.items()):
        channel = east["box"][0] - west["box"][2]
        facing = (BANK_FACING.get(MACRO_ORIENTATIONS.get(west["orient"]), ("",))[0] == "east"
                  and BANK_FACING.get(MACRO_ORIENTATIONS.get(east["orient"]), ("",))[0] == "west")
        report.check(facing and abs(channel - BANK_CHANNEL) <= 0.15,
                     f"path {path} {unit} banks {first}-{first + 1} face each other across {channel:.2f} um")
    report.check(len(pairs) == 4 * len(paths), f"{len(pairs)} face-to-face pairs (planned {4 * len(paths)})")

    # Banks that stand back to back must not touch
    boxes = sorted((bank["box"], bank["name"]) for bank in banks.values() if bank["box"])
    touching = [f"{first[1]} and {second[1]}" for index, first in enumerate(boxes) for second in boxes[index + 1:]
                if second[0][0] - first[0][2] < BANK_GAP and first[0][0] < second[0][2]
                and second[0][1] < first[0][3] and first[0][1] < second[0][3]]
    report.check(not touching, f"banks at least {BANK_GAP} um apart ({len(touching)} pairs touch)")

    # Pairs from west to east: the reference pairs, then the state pairs
    state_order = [(f"welford {path}", first) for path, first in STATE_ORDER if path in paths]
    planned = state_order[:1] + [("compare", 0)] + state_order[1:2] + [("compare", 2)] + state_order[2:]
    found = sorted(((west["box"][0], "compare" if unit == "compare" else f"welford {path}", first)
                    for (unit, first, path), (west, _) in pairs.items() if unit == "welford" or path == 0))
    order = [(name, first) for _, name, first in found]
    report.check(order == planned, f"pairs from west to east {order}, planned {planned}")


def check_pins(report, design, core, die, banks):
    pins = design["pins"]
    unplaced = [name for name, (_, x, _) in pins.items() if x is None]
    report.check(not unplaced, f"every pin placed ({len(unplaced)} not)")

    def edge(name):
        _, x, y = pins[name]
        if x is None:
            return None
        if abs(x - die[0]) < 1.0:
            return "west"
        if abs(x - die[2]) < 1.0:
            return "east"
        if abs(y - die[3]) < 1.0:
            return "north"
        if abs(y - die[1]) < 1.0:
            return "south"
        return "inside"

    wanted = {}
    for name in pins:
        if name.startswith("dig_"):
            wanted[name] = "west"
        elif name.startswith("res_"):
            wanted[name] = "east"
        elif name.startswith(NORTH_PORTS) or name in NORTH_SINGLES or name.startswith("apb_"):
            wanted[name] = "north"
    missed = [name for name, side in wanted.items() if edge(name) != side]
    report.check(not missed and len(wanted) == len(pins),
                 f"pins on their edges ({len(missed)} off, {len(pins) - len(wanted)} without a rule)"
                 + (f": {', '.join(sorted(missed)[:6])}" if missed else ""))

    # Digitizer channels from the south, with each channel's trigger and enable
    def channel(name):
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        if name.startswith("dig_data_i"):
            return bit // 24
        if name.startswith("dig_frac_i"):
            return bit // 12
        return bit
    digitizer = sorted((pins[name][2], channel(name), name) for name in pins
                       if name.startswith("dig_") and pins[name][2] is not None)
    channels = [entry[1] for entry in digitizer]
    report.check(channels == sorted(channels) and len(set(channels)) == 4,
                 f"digitizer pins in channel order from the south ({len(digitizer)} pins)")
    data = [entry[2] for entry in digitizer if entry[2].startswith("dig_data_i")]
    bits = [int(re.search(r"\[(\d+)\]", name).group(1)) for name in data]
    report.check(bits == sorted(bits), "sample bits 24c+12s+b in rising order from the south")

    # Results pins face the south band or the east column
    if any(bank["box"] for bank in banks.values()):
        row = bank_row(banks)
        results = [pins[name][2] for name in pins if name.startswith("res_") and pins[name][2] is not None]
        report.check(bool(results) and max(results) < (row[1] + row[3]) / 2,
                     f"results pins in the south half, beside the south band and the east column "
                     f"(up to y {max(results or [0]):.2f})")

    middle = (core[0] + core[2]) / 2
    if "clk_i" in pins and pins["clk_i"][1] is not None:
        report.check(abs(pins["clk_i"][1] - middle) <= 0.05 * (core[2] - core[0]),
                     f"clk_i at x {pins['clk_i'][1]:.2f}, the middle of the north edge is {middle:.2f}")

    layers = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}
    wrong = [name for name in pins if edge(name) in layers and pins[name][0] not in layers[edge(name)]]
    report.check(not wrong, f"pin layers cross their edge ({len(wrong)} not)")


def check_layers(report, settings, design, pdn_script):
    report.check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"signal routing {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} (M2 to M7)")
    with open(pdn_script) as script:
        text = script.read()
    stripes = re.findall(r"^add_pdn_stripe\b(.*)$", text, re.M)
    layers = [(re.search(r"-layer (\S+)", line).group(1), "-followpins" in line) for line in stripes]
    rails = sorted({layer for layer, rail in layers if rail})
    report.check(set(rails) <= {"M1", "M2"} and bool(rails), f"rails on {rails} (M1 and M2 only)")
    straps = sorted({layer for (layer, _), length in design["special_layers"].items()
                     if length > 0 and layer not in ("M1", "M2")})
    report.check(straps == ["M8", "M9"], f"supply straps in the layout on {straps} (M8 and M9 only)")


def check_keepouts(report, design, banks, core):
    def covered(kinds, x0, y0, x1, y1):
        return any(kind in kinds and box[0] <= x0 + 0.06 and box[2] >= x1 - 0.06 and box[1] <= y0 + 0.06
                   and box[3] >= y1 - 0.06 for kind, box in design["blockages"])

    pairs = face_to_face(banks)
    blocked = sum(covered(("soft", "hard"), west["box"][2] + 1.5, west["box"][1], east["box"][0] - 1.5, west["box"][3])
                  for west, east in pairs.values())
    report.check(bool(pairs) and not blocked, f"pin channels open to placement ({blocked} of {len(pairs)} blocked)")
    if pairs:
        row = bank_row(banks)
        state = banks[(0, "welford", 0)]["box"]
        report.check(covered(("soft",), row[2], state[1], core[2], state[3]),
                     "soft blockage over the east column beside the row")

    column = design["regions"].get("port_column")
    group = design["groups"].get("port_column")
    fenced = bool(column) and all(box[2] - core[0] <= PORT_COLUMN_EAST + EDGE_TOLERANCE for box in column)
    members = [name for name in (group[1] if group else []) if name.startswith("u_dig_if.")]
    report.check(fenced and bool(members),
                 f"port column fence holds {len(members)} digitizer port cells within {PORT_COLUMN_EAST:g} um of the west edge")
    port_cells = [(name, entry) for name, entry in design["components"].items() if name.startswith("u_dig_if.")]
    outside = [name for name, (_, _, x, _, _) in port_cells if x is None or x - core[0] > PORT_COLUMN_EAST]
    report.check(bool(port_cells) and not outside,
                 f"{len(port_cells) - len(outside)} of {len(port_cells)} digitizer port cells placed in the port column")


def region_density(design, sizes, box):
    """Cell area over row area inside box, cells by their centres."""
    x0, y0, x1, y1 = box
    capacity = 0.0
    for row_x0, row_y, row_x1 in design["rows"]:
        if y0 <= row_y + 0.135 < y1:
            capacity += max(0.0, min(row_x1, x1) - max(row_x0, x0)) * 0.27
    area = 0.0
    for master, _, x, y, _ in design["components"].values():
        if x is None or master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        if x0 <= x + width / 2 < x1 and y0 <= y + height / 2 < y1:
            area += width * height
    return (100.0 * area / capacity if capacity else 0.0), capacity


def check_chains(report, design, path):
    chains = defaultdict(list)
    clocks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            chain, position, clock, name = int(words[0]), int(words[1]), words[2], words[3]
            chains[chain].append((position, name))
            clocks.setdefault(chain, set()).add(clock)
    report.check(sorted(chains) == list(range(len(CHAIN_CLOCKS))),
                 f"{len(chains)} scan chains (planned {len(CHAIN_CLOCKS)})")
    wrong = [chain for chain in chains
             if chain >= len(CHAIN_CLOCKS) or clocks[chain] != {CHAIN_CLOCKS[chain]}]
    report.check(not wrong, f"each chain on its planned clock ({len(wrong)} not)")
    core = [len(cells) for chain, cells in chains.items() if chain < len(CHAIN_CLOCKS) - 1]
    if core:
        mean = sum(core) / len(core)
        report.check(max(abs(length - mean) for length in core) <= CHAIN_BALANCE * mean,
                     f"core chains of {min(core)} to {max(core)} flip-flops (within {100 * CHAIN_BALANCE:g}% of the mean)")
    stitched = [name for cells in chains.values() for _, name in cells]
    flops = {name for name, entry in design["components"].items() if entry[0].startswith("SDFH")}
    plain = [name for name, entry in design["components"].items() if re.match(r"(DFF|DHL|DLL)", entry[0])]
    report.check(not plain, f"every flip-flop a scan flip-flop ({len(plain)} not)")
    report.check(len(stitched) == len(set(stitched)) and set(stitched) == flops,
                 f"{len(set(stitched))} stitched of {len(flops)} scan flip-flops, none twice")


def density_regions(banks, core):
    """The floorplan's regions by name, each a box."""
    row = bank_row(banks)
    state = [bank["box"] for (_, unit, _), bank in banks.items() if unit == "welford" and bank["box"]]
    low, high = min(box[1] for box in state), max(box[3] for box in state)
    regions = {
        "port column": (core[0], core[1], core[0] + PORT_COLUMN_EAST, core[3]),
        "west region": (core[0] + PORT_COLUMN_EAST, core[1], row[0], core[3]),
        "east column": (row[2], low, core[2], high),
    }
    # Each pair's stretch of the two bands, from the west edge of its west
    # bank to that of the next pair, and its pin channel. The last stretch
    # runs on to the east core edge.
    pairs = sorted((west["box"][0], unit, first, west, east)
                   for (unit, first, path), (west, east) in face_to_face(banks).items()
                   if unit == "welford" or path == 0)
    edges = [entry[0] for entry in pairs] + [core[2]]
    for (x0, unit, first, west, east), x1 in zip(pairs, edges[1:]):
        name = f"{'reference' if unit == 'compare' else 'state'} pair {first}-{first + 1} at x {x0:.0f}"
        regions[f"south band, {name}"] = (x0, core[1], x1, row[1])
        regions[f"north band, {name}"] = (x0, row[3], x1, core[3])
        regions[f"channel, {name}"] = (west["box"][2], low, east["box"][0], high)
    return regions


def check_density(report, design, sizes, banks, core):
    unplaced = [name for name, entry in design["components"].items() if entry[1] == "UNPLACED"]
    report.check(not unplaced, f"every cell placed ({len(unplaced)} not)")
    for name, box in density_regions(banks, core).items():
        density, capacity = region_density(design, sizes, box)
        report.check(density <= DENSITY_LIMIT,
                     f"{name}: cell density {density:.1f}% of {capacity:.0f} um2 of rows (limit {DENSITY_LIMIT:g}%)")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--def", dest="placed_def", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="layout flow settings (make)")
    parser.add_argument("--pdn", required=True, help="power grid script")
    parser.add_argument("--chains", required=True, help="scan chain order from the stitch")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one row each")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    try:
        lefs = [path for path in glob.glob(os.path.join(arguments.lef_dir, "*.lef"))
                if "tech" not in os.path.basename(path)]
        if not lefs:
            raise Unreadable(f"no LEF in {arguments.lef_dir}")
        sizes = read_lef_sizes(lefs)
        lines = read_lef_lines(lefs)
        settings = read_make_settings(arguments.config)
        floorplan = read_def(arguments.floorplan_def)
        placed = read_def(arguments.placed_def)
    except (OSError, Unreadable) as error:
        print(f"FAIL cannot check: {error}")
        return 2

    report = Report()
    try:
        core = core_box(floorplan)
        check_outline(report, core, settings)
        fill = utilization(floorplan, sizes, core)
        report.check(abs(fill - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization at floorplan {fill:.1f}% (target {UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g})")
        banks = bank_placements(placed, sizes, report)
        check_banks(report, banks, core, sizes, lines)
        check_pins(report, placed, core, placed["die"], banks)
        check_layers(report, settings, floorplan, arguments.pdn)
        check_keepouts(report, placed, banks, core)
        check_density(report, placed, sizes, banks, core)
        check_chains(report, placed, arguments.chains)
    except (KeyError, OSError, Unreadable) as error:
        print(f"FAIL cannot check: {error}")
        return 2

    print(f"{report.checks - report.failures} passed, {report.failures} failed")

    # A miss listed as open lets work go on, and a row under which nothing
    # fails must go.
    listed = pending_row(arguments.pending, "check_floorplan")
    if report.failures and listed:
        print(f"OPEN the misses above are listed in {arguments.pending}: {listed}")
        return 0
    if listed and not report.failures:
        print(f"FAIL {arguments.pending} lists check_floorplan, but nothing fails: remove the row")
        return 1
    return 1 if report.failures else 0


def pending_row(path, key):
    """The reason of the pending row with this key, or None."""
    with open(path) as rows:
        for row in rows:
            if row.startswith("#") or not row.strip():
                continue
            name, _, reason = row.strip().partition(" ")
            if name == key:
                return reason.strip() or "(no reason given)"
    return None


if __name__ == "__main__":
    sys.exit(main())
