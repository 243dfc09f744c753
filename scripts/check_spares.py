#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_spares.py : spare cell modules against the spare plan
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

RESULTS = "build/flow/results/asap7/pomelo_psa/base"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
CELL_LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
BOX_LIMIT_UM = 10.0
SHOWN = 10

SPARE_NAME = re.compile(r"^spare_(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
TIE_NET = re.compile(r"^spare_\d+_tie_lo$")
REGISTER = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL|ASYNC_DFF)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_PATH_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_TREE_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\w+)")

SCAN_ENABLE_PORT = "scan_en_i"
CLOCK_PORTS = {"clk_i": "core", "apb_pclk_i": "apb"}
TRACE_LIMIT = 256


class Unreadable(Exception):
    pass


class Untraceable(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_make_settings(path):
    """Plain assignments of a make file, continuation lines joined."""
    settings = {}
    with open(path) as config:
        text = config.read()
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*([:?+]?)=\s*(.*?)\s*$", line)
        if not match:
            continue
        name, kind, value = match.groups()
        value = " ".join(value.split())
        if kind == "+" and name in settings:
            settings[name] = f"{settings[name]} {value}"
        elif kind != "?" or name not in settings:
            settings[name] = value
    return settings


def kind_of(master):
    """Lower-case master prefix ahead of the drive (NAND2x1 gives nand2)."""
    match = re.match(r"^([A-Za-z0-9]+?)x(?:\d|p\d)", master)
    if not match:
        raise Unreadable(f"no drive in the master name {master}")
    return match.group(1).lower()


def read_plan(path):
    settings = read_make_settings(path)
    for name in ("SPARE_CELLS", "SPARE_TIE_CELL", "SPARE_MAX_DISTANCE"):
        if not settings.get(name):
            raise Unreadable(f"{path}: {name} is not set")
        if "$" in settings[name]:
            raise Unreadable(f"{path}: {name} refers to another variable ({settings[name]})")

    plan = collections.OrderedDict()
    for entry in settings["SPARE_CELLS"].split():
        match = re.match(r"^(\w+):(\d+)$", entry)
        if not match or int(match.group(2)) < 1:
            raise Unreadable(f"{path}: SPARE_CELLS entry {entry} is not MASTER:COUNT")
        master, count = match.group(1), int(match.group(2))
        kind = kind_of(master)
        if kind == "tie":
            raise Unreadable(f"{path}: SPARE_CELLS holds a tie cell ({master}), which SPARE_TIE_CELL gives")
        if kind in plan:
            raise Unreadable(f"{path}: SPARE_CELLS has a second {kind} master ({master})")
        plan[kind] = (master, count)

    tie = settings["SPARE_TIE_CELL"]
    if len(tie.split()) != 1:
        raise Unreadable(f"{path}: SPARE_TIE_CELL must name one master ({tie})")
    try:
        distance = float(settings["SPARE_MAX_DISTANCE"])
    except ValueError:
        raise Unreadable(f"{path}: SPARE_MAX_DISTANCE is no number ({settings['SPARE_MAX_DISTANCE']})")
    if distance <= 0:
        raise Unreadable(f"{path}: SPARE_MAX_DISTANCE must be positive")
    return plan, tie, distance


def library_lefs(path):
    """Cell LEFs and the LEFs of the SRAM macros that the settings name."""
    macros = read_make_settings(path).get("MACRO_NAMES", "").split()
    return CELL_LEFS + [os.path.join(LEF_DIR, f"{macro}.lef") for macro in macros]


def read_used(path):
    """Spare instance names of a metal-only change, one to a line."""
    used = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise Unreadable(f"{path} line {number}: more than one name ({' '.join(words)})")
            used.update(plain(word) for word in words)
    return used


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

def read_lefs(paths):
    """Size of every macro, and the direction and use of its signal pins."""
    sizes, pins = {}, {}
    for path in paths:
        with open(path) as lef:
            macro = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                    pins.setdefault(macro, {})
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    pins[macro][pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                    pins[macro][pin][0] = words[1].rstrip(";")
                elif pin and words[0] == "USE" and len(words) >= 2:
                    pins[macro][pin][1] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    macro = pin = None
    for macro in pins:
        pins[macro] = {name: tuple(entry) for name, entry in pins[macro].items()
                       if entry[1] not in ("POWER", "GROUND")}
    return sizes, pins


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Masters of the cells, places of the spares and registers, port
    directions, and the connections of every net. Routing is skipped."""
    layout = {"scale": None, "masters": {}, "places": {}, "ports": {},
              "nets": {}, "pin_nets": collections.defaultdict(list)}
    sections = set()
    section = None
    statement = []
    net = None
    connections = None
    collecting = False

    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["scale"] = float(stripped.split()[3])
                elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = stripped.split()[0]
                    sections.add(section)
                continue
            if stripped == f"END {section}":
                if section == "NETS" and net is not None:
                    keep_net(layout, net, connections)
                section, net = None, None
                continue

            # Components, one statement to a line as a rule
            if section == "COMPONENTS":
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                read_component(layout, text)

            # Port directions
            elif section == "PINS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    layout["ports"][net] = None
                direction = DIRECTION.search(stripped)
                if direction and net is not None:
                    layout["ports"][net] = direction.group(1)

            # Connections of each net, up to its first property
            elif section == "NETS":
                if stripped.startswith("- "):
                    if net is not None:
                        keep_net(layout, net, connections)
                    words = stripped.split(None, 2)
                    net, connections, collecting = words[1], [], True
                    stripped = words[2] if len(words) > 2 else ""
                elif not (collecting and stripped.startswith("(")):
                    continue
                end = len(stripped)
                for mark in ("+", ";"):
                    position = stripped.find(mark)
                    if position >= 0:
                        end = min(end, position)
                        collecting = False
                connections.extend(CONNECTION.findall(stripped[:end]))

    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise Unreadable(f"{path}: no {name} section")
    if section is not None:
        raise Unreadable(f"{path}: the {section} section has no end")
    if layout["scale"] is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    scale = layout["scale"]
    layout["places"] = {name: (status, x / scale, y / scale, orient)
                        for name, (status, x, y, orient) in layout["places"].items()}
    return layout


def read_component(layout, text):
    words = text.split()
    if len(words) < 3 or words[0] != "-" or words[2] in ("+", ";"):
        raise Unreadable(f"component not understood: {text[:100]}")
    name, master = words[1], words[2]
    layout["masters"][name] = master
    if not (name.startswith("spare_") or REGISTER.match(master)):
        return
    place = PLACEMENT.search(text)
    if place:
        layout["places"][name] = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    elif re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\b", text):
        raise Unreadable(f"component place not understood: {text[:100]}")


def keep_net(layout, net, connections):
    layout["nets"][net] = connections
    for cell, pin in connections:
        layout["pin_nets"][(cell, pin)].append(net)


# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

def pin_direction(layout, pins, cell, pin):
    master = layout["masters"].get(cell)
    if master not in pins:
        raise Untraceable(f"{plain(cell)} ({master or 'no component'}) has no LEF")
    return pins[master].get(plain(pin), ("", ""))[0]


def drivers(layout, pins, net):
    """Cell outputs and input ports on a net."""
    found = []
    for cell, pin in layout["nets"].get(net, []):
        if cell == "PIN":
            if layout["ports"].get(pin) in ("INPUT", "INOUT"):
                found.append((cell, pin))
        elif pin_direction(layout, pins, cell, pin) in ("OUTPUT", "INOUT"):
            found.append((cell, pin))
    return found


def only_net(layout, cell, pin):
    nets = layout["pin_nets"].get((cell, pin), [])
    if len(nets) > 1:
        raise Untraceable(f"{plain(cell)} {pin} is on {len(nets)} nets")
    return nets[0] if nets else None


def is_tie_net(layout, pins, net):
    if TIE_NET.match(net):
        return True
    return any(cell != "PIN" and TIE_MASTER.match(layout["masters"].get(cell, ""))
               for cell, _ in drivers(layout, pins, net))


def source_port(layout, pins, net, passes):
    """Input port that drives a net through cells whose masters match
    passes, and the count of inverters on the way. A clock gate is followed
    from its clock pin."""
    seen = set()
    inverters = 0
    while net not in seen and len(seen) < TRACE_LIMIT:
        seen.add(net)
        found = drivers(layout, pins, net)
        if len(found) != 1:
            raise Untraceable(f"{plain(net)} has {len(found) or 'no'} driver{'s' if len(found) != 1 else ''}")
        cell, pin = found[0]
        if cell == "PIN":
            return pin, inverters
        master = layout["masters"][cell]
        if not passes.match(master):
            raise Untraceable(f"{plain(net)} is driven by {plain(cell)} {pin} ({master})")
        inputs = [name for name, (direction, use) in pins[master].items() if direction == "INPUT"
                  and (use == "CLOCK" or not CLOCK_GATE.match(master))]
        if len(inputs) != 1:
            raise Untraceable(f"{plain(cell)} ({master}) has {len(inputs)} inputs to follow")
        inverters += bool(INVERTER.match(master))
        net = only_net(layout, cell, inputs[0])
        if net is None:
            raise Untraceable(f"{plain(cell)} {inputs[0]} is on no net")
    raise Untraceable(f"{plain(net)} lies on a loop or more than {TRACE_LIMIT} cells deep")


def scan_loads(layout, pins, net, source):
    """Scan inputs that a flip-flop output reaches through buffers and
    inverters, and the first load that is none, or None."""
    reached = 0
    queue = [(net, source)]
    seen = set()
    while queue:
        net, driver = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > TRACE_LIMIT:
            raise Untraceable(f"the scan path from {plain(source[0])} spreads over more than {TRACE_LIMIT} nets")
        for cell, pin in layout["nets"].get(net, []):
            if (cell, pin) == driver:
                continue
            if cell == "PIN":
                return reached, f"port {pin} on {plain(net)}"
            direction = pin_direction(layout, pins, cell, pin)
            master = layout["masters"][cell]
            if direction != "INPUT":
                return reached, f"{plain(cell)} {pin}, a second driver of {plain(net)}"
            if (REGISTER.match(master) and pin == "SI") or SCAN_OUT_GATE.match(plain(cell)):
                reached += 1
            elif SCAN_PATH_CELL.match(master):
                for output, (kind, _) in pins[master].items():
                    following = only_net(layout, cell, output) if kind == "OUTPUT" else None
                    if following is not None:
                        queue.append((following, (cell, output)))
            else:
                return reached, f"{plain(cell)} {pin} ({master}) on {plain(net)}"
    return reached, None


def spare_clock(layout, pins, name):
    """Clock port behind a spare flip-flop's clock pin."""
    master = layout["masters"][name]
    clocks = [pin for pin, (direction, use) in pins.get(master, {}).items() if use == "CLOCK"]
    if len(clocks) != 1:
        raise Untraceable(f"{name} ({master}) has {len(clocks)} clock pins")
    pin = clocks[0]
    net = only_net(layout, name, pin)
    if net is None:
        raise Untraceable(f"{name} {pin} is on no net")
    if is_tie_net(layout, pins, net):
        raise Untraceable(f"{name} {pin} is on {plain(net)}, a tie net")
    if not drivers(layout, pins, net):
        raise Untraceable(f"{name} {pin} is on {plain(net)}, which has no driver")
    try:
        port, _ = source_port(layout, pins, net, CLOCK_TREE_CELL)
    except Untraceable as error:
        raise Untraceable(f"{name} {pin} does not reach a clock port through the tree ({error})")
    if port not in CLOCK_PORTS:
        raise Untraceable(f"{name} {pin} is on a tree from port {port}, not from {' or '.join(CLOCK_PORTS)}")
    return port


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Faults:
    def __init__(self):
        self.entries = []
        self.kinds = collections.Counter()

    def add(self, kind, text):
        self.entries.append(text)
        self.kinds[kind] += 1


def group_modules(layout, faults):
    modules = collections.defaultdict(dict)
    for name, master in layout["masters"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.add("cell content", f"{name}: spare name outside the plan's pattern")
            continue
        index = int(match.group(1))
        kind = "tie" if match.group(2) else match.group(3)
        modules[index][name] = (kind, master)
    return modules


def check_content(index, cells, plan, tie, faults):
    """Missing, resized and extra cells of one module; True when it holds
    exactly the planned cells."""
    complete = True
    expected = {f"spare_{index}_tie": tie}
    for kind, (master, count) in plan.items():
        for number in range(count):
            expected[f"spare_{index}_{kind}_{number}"] = master
    for name, master in expected.items():
        if name not in cells:
            faults.add("cell content", f"module {index}: {name} ({master}) missing")
            complete = False
        elif cells[name][1] != master:
            faults.add("cell content", f"module {index}: {name} is {cells[name][1]}, planned {master}")
            complete = False
    for name in sorted(set(cells) - set(expected)):
        faults.add("cell content", f"module {index}: {name} ({cells[name][1]}) is not in the plan")
        complete = False
    return complete


def module_box(index, cells, layout, sizes, faults):
    box = None
    for name in cells:
        place = layout["places"].get(name)
        if place is None:
            faults.add("cell content", f"module {index}: {name} is not placed")
            return None
        _, x, y, orient = place
        width, height = sizes[layout["masters"][name]]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        cell_box = (x, y, x + width, y + height)
        box = cell_box if box is None else (min(box[0], cell_box[0]), min(box[1], cell_box[1]),
                                            max(box[2], cell_box[2]), max(box[3], cell_box[3]))
    return box


def check_connections(index, cells, layout, pins, tie, used, clocks, faults):
    tie_net = f"spare_{index}_tie_lo"
    tie_cell = f"spare_{index}_tie"

    # Tie net and its single driver
    tie_outputs = [pin for pin, (direction, _) in pins.get(tie, {}).items() if direction == "OUTPUT"]
    if tie_net not in layout["nets"]:
        faults.add("tie net", f"module {index}: no net {tie_net}")
    else:
        try:
            found = drivers(layout, pins, tie_net)
        except Untraceable as error:
            faults.add("tie net", f"module {index}: the driver of {tie_net} is unknown, since {error}")
            found = None
        planned = [(tie_cell, pin) for pin in tie_outputs]
        if found is not None and (sorted(found) != sorted(planned) or len(planned) != 1):
            text = ", ".join(f"{plain(cell)} {pin}" for cell, pin in found) or "nothing"
            faults.add("tie net", f"module {index}: {tie_net} is driven by {text}, not by {tie_cell} alone")

    for name, (kind, master) in sorted(cells.items()):
        is_used = name in used
        if REGISTER.match(master):
            check_flop(name, master, tie_net, is_used, layout, pins, clocks, faults)
            continue
        for pin, (direction, _) in sorted(pins.get(master, {}).items()):
            nets = layout["pin_nets"].get((name, pin), [])
            if len(nets) > 1:
                faults.add("input off tie" if direction == "INPUT" else "output connected",
                           f"{name} {pin} is on {len(nets)} nets ({', '.join(plain(net) for net in nets[:3])})")
                continue
            net = nets[0] if nets else None
            if is_used:
                continue

            # Tie cell output
            if kind == "tie":
                if direction == "OUTPUT" and net != tie_net:
                    faults.add("tie net", f"{name} {pin} is on {plain(net or 'no net')}, not on {tie_net}")

            # Gate and buffer inputs on the own tie net
            elif direction == "INPUT":
                if net != tie_net:
                    faults.add("input off tie", f"{name} {pin} is on {plain(net or 'no net')}, not on {tie_net}")

            # Outputs left open
            elif net is not None:
                others = [entry for entry in layout["nets"][net] if entry != (name, pin)]
                if others:
                    cell, other = others[0]
                    faults.add("output connected",
                               f"{name} {pin} is connected to {plain(net)} ({plain(cell)} {other}, "
                               f"{len(others)} other pins)")


def check_flop(name, master, tie_net, used, layout, pins, clocks, faults):
    """Pins of a spare flip-flop, which is scanned like every other."""
    for pin, (direction, use) in sorted(pins.get(master, {}).items()):
        nets = layout["pin_nets"].get((name, pin), [])
        if len(nets) > 1:
            faults.add("flop pin",
                       f"{name} {pin} is on {len(nets)} nets ({', '.join(plain(net) for net in nets[:3])})")
            continue
        net = nets[0] if nets else None
        try:
            # Clock tree
            if use == "CLOCK":
                try:
                    clocks[spare_clock(layout, pins, name)] += 1
                except Untraceable as error:
                    faults.add("clock pin", str(error))

            # Scan enable through repeaters. Repair buffers this net with
            # inverter pairs as well, so an even count of inverters passes.
            elif pin == "SE":
                if net is None:
                    faults.add("scan enable", f"{name} SE is on no net")
                    continue
                try:
                    port, inverters = source_port(layout, pins, net, SCAN_PATH_CELL)
                except Untraceable as error:
                    faults.add("scan enable",
                               f"{name} SE does not reach port {SCAN_ENABLE_PORT} through repeaters ({error})")
                    continue
                if port != SCAN_ENABLE_PORT:
                    faults.add("scan enable", f"{name} SE is driven from port {port}, not from {SCAN_ENABLE_PORT}")
                elif inverters % 2:
                    plural = "s" if inverters > 1 else ""
                    faults.add("scan enable",
                               f"{name} SE is {SCAN_ENABLE_PORT} inverted, behind {inverters} inverter{plural}")

            # Scan input from the chain
            elif pin == "SI":
                if net is None:
                    faults.add("scan in", f"{name} SI is on no net")
                elif is_tie_net(layout, pins, net):
                    faults.add("scan in", f"{name} SI is on {plain(net)}, a tie net")
                elif not drivers(layout, pins, net):
                    faults.add("scan in", f"{name} SI is on {plain(net)}, which has no driver")

            # Outputs into the chain alone, unless a change has used the flip-flop
            elif direction == "OUTPUT":
                if used:
                    continue
                reached, other = scan_loads(layout, pins, net, (name, pin)) if net else (0, None)
                if other:
                    faults.add("scan out", f"{name} {pin} is connected to logic ({other})")
                elif not reached:
                    faults.add("scan out", f"{name} {pin} reaches no scan input")

            # D and any other input on the own tie net
            elif direction == "INPUT" and not used and net != tie_net:
                faults.add("input off tie", f"{name} {pin} is on {plain(net or 'no net')}, not on {tie_net}")

        except Untraceable as error:
            faults.add("flop pin", f"{name} {pin} cannot be traced: {error}")


def register_distances(layout, sizes, centres, limit, faults):
    worst = (0.0, None)
    far = []
    for name, master in layout["masters"].items():
        if not REGISTER.match(master) or name.startswith("spare_") or name not in layout["places"]:
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master} ({name})")
        _, x, y, orient = layout["places"][name]
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = x + width / 2, y + height / 2
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if distance > worst[0] or worst[1] is None:
            worst = (distance, name)
        if distance > limit:
            far.append((distance, name))
    if far and not centres:
        faults.add("register too far", f"{len(far)} registers and no complete module")
        return worst
    for distance, name in sorted(far, reverse=True):
        faults.add("register too far", f"{plain(name)}: {distance:.1f} um from the nearest module centre")
    return worst


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the spare cell modules of a layout to the spare plan.")
    parser.add_argument("--def", dest="def_file", default=f"{RESULTS}/7_eco.def")
    parser.add_argument("--config", default="flow/config.mk", help="layout flow settings with the spare plan")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs, for sizes and pin directions "
                        "(default: the cell LEFs and those of MACRO_NAMES)")
    parser.add_argument("--box", type=float, default=BOX_LIMIT_UM, help="largest module side, um")
    parser.add_argument("--used", metavar="FILE", help="spares used by a metal-only change, one name to a line")
    args = parser.parse_args()

    try:
        plan, tie, limit = read_plan(args.config)
        used = read_used(args.used) if args.used else set()
        sizes, pins = read_lefs(args.lef or library_lefs(args.config))
        for master in [master for master, _ in plan.values()] + [tie]:
            if master not in sizes:
                raise Unreadable(f"no LEF size for the planned master {master}")
        layout = read_def(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"check_spares: FAIL: {error}")
        return 1

    faults = Faults()
    spare_names = {plain(name) for name in layout["masters"] if name.startswith("spare_")}
    for name in sorted(used - spare_names):
        faults.add("used list", f"{name} of {args.used} is not a spare cell of the layout")
    modules = group_modules(layout, faults)
    if not modules:
        faults.add("cell content", "no spare module in the layout")

    # Modules: content, size and connections
    centres = []
    clocks = collections.Counter()
    touched = 0
    area = 0.0
    cells_total = 0
    for index, cells in sorted(modules.items()):
        for name, (_, master) in cells.items():
            cells_total += 1
            if master not in sizes:
                print(f"check_spares: FAIL: no LEF size for {master} ({name})")
                return 1
            area += sizes[master][0] * sizes[master][1]
        complete = check_content(index, cells, plan, tie, faults)
        box = module_box(index, cells, layout, sizes, faults)
        if box and (box[2] - box[0] > args.box + 1e-6 or box[3] - box[1] > args.box + 1e-6):
            faults.add("module size", f"module {index}: {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um "
                       f"(at most {args.box:g} um a side)")
            complete = False

        # A module with a used spare no longer serves the distance rule
        if used & set(cells):
            touched += 1
            complete = False
        if complete and box:
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        check_connections(index, cells, layout, pins, tie, used, clocks, faults)

    # Registers against the nearest complete module
    try:
        worst, register = register_distances(layout, sizes, centres, limit, faults)
    except Unreadable as error:
        print(f"check_spares: FAIL: {error}")
        return 1

    if centres:
        measured = f"worst register {worst:.2f} um from a module centre ({plain(register or 'none')})"
    else:
        measured = "no register measured"
    with_used = f", {touched} with used spares" if used else ""
    print(f"check_spares: {len(modules)} modules ({len(centres)} complete{with_used}), "
          f"{cells_total} spare cells, {area:.2f} um2, {measured}, limit {limit:g} um")
    flops = sum(1 for cells in modules.values() for _, master in cells.values() if REGISTER.match(master))
    by_clock = ", ".join(f"{clocks[port]} on {port} ({CLOCK_PORTS[port]})" for port in CLOCK_PORTS)
    untraced = flops - sum(clocks.values())
    print(f"check_spares: {flops} spare flip-flops, {by_clock}" + (f", {untraced} on no clock" if untraced else ""))
    for text in faults.entries[:SHOWN]:
        print(f"check_spares:   {text}")
    if faults.entries:
        kinds = ", ".join(f"{count} {kind}" for kind, count in faults.kinds.items())
        more = f", first {SHOWN} shown" if len(faults.entries) > SHOWN else ""
        count = len(faults.entries)
        print(f"check_spares: FAIL: {count} fault{'s' if count > 1 else ''} ({kinds}){more}")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
