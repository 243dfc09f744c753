#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco2_def.py : cuts, held wiring and splices of a metal-only change
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# LEF: vias and pin shapes
# ------------------------------------------------------------------------------

def read_vias(path):
    """Metal shapes of each fixed via of the technology LEF, in DEF units."""
    vias, name, layer = {}, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = {}
            elif name and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif name and words[0] == "RECT" and layer and layer.startswith("M"):
                x0, y0, x1, y1 = (round(float(v) * 1000) for v in words[1:5])
                vias[name].setdefault(layer, []).append((x0, y0, x1, y1))
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
    return vias


def read_pin_shapes(paths, masters):
    """M1 and other metal rects of every signal pin of the given masters."""
    shapes, sizes = {}, {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "PIN":
                    pin, layer = words[1], None
                elif pin and words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                elif pin and words[0] == "RECT" and layer:
                    x0, y0, x1, y1 = (round(float(v) * 1000) for v in words[1:5])
                    shapes.setdefault((macro, pin), []).append((layer, (x0, y0, x1, y1)))
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    macro = None
    return shapes, sizes


def place_rect(rect, origin, orient, size):
    x, y = origin
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        corners = [(x + x0, y + y0), (x + x1, y + y1)]
    elif orient == "S":
        corners = [(x + width - x0, y + height - y0), (x + width - x1, y + height - y1)]
    elif orient == "FN":
        corners = [(x + width - x0, y + y0), (x + width - x1, y + y1)]
    elif orient == "FS":
        corners = [(x + x0, y + height - y0), (x + x1, y + height - y1)]
    else:
        raise DefError(f"orientation {orient} not handled")
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# ------------------------------------------------------------------------------
# DEF sections and nets
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.index = {}
        for number, line in enumerate(self.lines):
            stripped = line.strip()
            for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                if stripped.startswith(section + " ") and stripped.endswith(";"):
                    self.index[section] = number
                elif stripped == "END " + section:
                    self.index["END " + section] = number
        for key in ("COMPONENTS", "END COMPONENTS", "NETS", "END NETS", "SPECIALNETS", "END SPECIALNETS"):
            if key not in self.index:
                raise DefError(f"{path}: no {key}")
        self.components = {}
        self.raw = {}
        for line in self.lines[self.index["COMPONENTS"] + 1:self.index["END COMPONENTS"]]:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             line)
            if match:
                name = plain(match.group(1))
                self.raw[name] = match.group(1)
                self.components[name] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                         match.group(5))
        self.nets, self.order = {}, []
        statement = []
        for line in self.lines[self.index["NETS"] + 1:self.index["END NETS"]]:
            if not statement and not line.strip():
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                net = Net(" ".join(part.strip() for part in statement))
                self.nets[net.name] = net
                self.order.append(net.name)
                statement = []
        if statement:
            raise DefError(f"{path}: a net statement has no end")

    def section(self, start, end):
        return self.lines[self.index[start] + 1:self.index[end]]


class Net:
    def __init__(self, text):
        text = text.rstrip().rstrip(";").strip()
        if not text.startswith("- "):
            raise DefError(f"net statement not understood: {text[:80]}")
        routed = text.find("+ ROUTED")
        head = text if routed < 0 else text[:routed]
        self.routing = "" if routed < 0 else text[routed + len("+ ROUTED"):].strip()
        if "+ " in self.routing.replace("+ ROUTED", ""):
            raise DefError(f"a property follows the routing of {head.split()[1]}")
        words = head.split(None, 2)
        self.raw_name = words[1]
        self.name = plain(words[1])
        rest = words[2] if len(words) > 2 else ""
        plus = rest.find("+")
        pins_text = rest if plus < 0 else rest[:plus]
        self.properties = "" if plus < 0 else rest[plus:].strip()
        self.pins = [(cell, pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_text)]

    def text(self):
        lines = [f"    - {self.raw_name}"]
        line = "     "
        for cell, pin in self.pins:
            item = f" ( {cell} {pin} )"
            if len(line) + len(item) > 100:
                lines.append(line)
                line = "     "
            line += item
        if self.properties:
            line += " " + self.properties
        lines.append(line)
        if self.routing:
            lines.append("      + ROUTED " + self.routing)
        lines[-1] += " ;"
        return "\n".join(lines)


# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

def parse_routing(routing, vias):
    """Segments, vias and patches of a regular net's wiring, in DEF units."""
    elements = []
    tokens = TOKEN.findall(routing)
    if not tokens:
        return elements
    layer, position = tokens[0], 1
    point, extension, started = None, None, False
    while position < len(tokens):
        token = tokens[position]
        if token == "NEW":
            layer, point, started = tokens[position + 1], None, False
            position += 2
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            following = int(values[2]) if len(values) > 2 else None
            if started:
                elements.append(("seg", layer, point, (x, y), extension, following))
            point, extension, started = (x, y), following, True
            position = end + 1
        elif token == "RECT":
            end = tokens.index(")", position)
            dx0, dy0, dx1, dy1 = (int(v) for v in tokens[position + 2:end])
            elements.append(("rect", layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)))
            position = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif token == "TAPER":
            position += 1
        elif token in vias and vias[token]:
            elements.append(("via", token, point))
            layers = sorted(vias[token])
            layer = layers[1] if layer == layers[0] else layers[0]
            position += 1
        else:
            raise DefError(f"wiring token {token} not understood")
    return elements


def element_shapes(element, vias):
    kind = element[0]
    if kind == "seg":
        _, layer, (x0, y0), (x1, y1), e0, e1 = element
        half = WIDTHS[layer] // 2
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if y0 == y1:
            (xa, ea), (xb, eb) = sorted([(x0, e0), (x1, e1)])
            return [(layer, (xa - ea, y0 - half, xb + eb, y0 + half))]
        if x0 == x1:
            (ya, ea), (yb, eb) = sorted([(y0, e0), (y1, e1)])
            return [(layer, (x0 - half, ya - ea, x0 + half, yb + eb))]
        raise DefError("diagonal wire")
    if kind == "rect":
        return [(element[1], element[2])]
    _, name, (x, y) = element
    return [(layer, (x + a, y + b, x + c, y + d)) for layer, rects in vias[name].items() for a, b, c, d in rects]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def element_text(element):
    kind = element[0]
    if kind == "seg":
        _, layer, (x0, y0), (x1, y1), e0, e1 = element
        first = f"( {x0} {y0}{'' if e0 is None else ' ' + str(e0)} )"
        second = f"( {x1} {y1}{'' if e1 is None else ' ' + str(e1)} )"
        return f"{layer} {first} {second}"
    if kind == "rect":
        _, layer, (x0, y0, x1, y1) = element
        cx, cy = x0, y0
        return f"{layer} ( {cx} {cy} ) RECT ( 0 0 {x1 - x0} {y1 - y0} )"
    _, name, (x, y) = element
    return f"{via_layer(name)} ( {x} {y} ) {name}"


VIA_LAYERS = {}


def via_layer(name):
    return VIA_LAYERS[name]


def special_text(element, vias):
    """An element as special wiring, with its real extent and no extension."""
    if element[0] == "via":
        _, name, (x, y) = element
        return f"{via_layer(name)} 0 ( {x} {y} ) {name}"
    layer, (x0, y0, x1, y1) = element_shapes(element, vias)[0]
    # Special wires need an even width, so an odd patch grows by one unit
    if x1 - x0 >= y1 - y0:
        width = y1 - y0 + (y1 - y0) % 2
        middle = (y0 + y1) // 2
        return f"{layer} {width} ( {x0} {middle} ) ( {x1} {middle} )"
    width = x1 - x0 + (x1 - x0) % 2
    middle = (x0 + x1) // 2
    return f"{layer} {width} ( {middle} {y0} ) ( {middle} {y1} )"


# ------------------------------------------------------------------------------
# Cuts
# ------------------------------------------------------------------------------

def pin_shapes(design, pins_lef, sizes, cell, pin):
    master, origin, orient = design.components[cell]
    if (master, pin) not in pins_lef:
        raise DefError(f"no LEF shape for {master}/{pin}")
    return [(layer, place_rect(rect, origin, orient, sizes[master])) for layer, rect in pins_lef[(master, pin)]]


def cut(net, removed, design, vias, pins_lef, sizes):
    """Wiring of a net without the branches that reach only removed pins.
    None when the remaining pins would no longer be joined by it, or when a
    kept shape still touches a removed pin."""
    elements = parse_routing(net.routing, vias)
    shapes = [element_shapes(element, vias) for element in elements]
    kept_pins = [p for p in net.pins if (plain(p[0]), p[1]) not in removed]
    pin_geometry = {p: pin_shapes(design, pins_lef, sizes, plain(p[0]), p[1]) for p in net.pins}

    def touches(a, b):
        return any(la == lb and touch(ra, rb) for la, ra in a for lb, rb in b)

    count = len(elements)
    neighbours = [set() for _ in range(count)]
    for i in range(count):
        for j in range(i + 1, count):
            if touches(shapes[i], shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    at_pins = [sum(touches(shapes[i], pin_geometry[p]) for p in kept_pins) for i in range(count)]

    # Leaves go until every kept shape lies between two pins or shapes. A
    # net left with one pin keeps no wiring.
    alive = set(range(count)) if len(kept_pins) > 1 else set()
    changed = True
    while changed:
        changed = False
        for i in sorted(alive):
            if len(neighbours[i] & alive) + at_pins[i] <= 1:
                alive.discard(i)
                changed = True

    for p in net.pins:
        if (plain(p[0]), p[1]) in removed and any(touches(shapes[i], pin_geometry[p]) for i in alive):
            return None

    # Remaining pins joined through the kept wiring
    parent = list(range(count + len(kept_pins)))

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    for i in alive:
        for j in neighbours[i] & alive:
            parent[find(i)] = find(j)
        for k, p in enumerate(kept_pins):
            if touches(shapes[i], pin_geometry[p]):
                parent[find(i)] = find(count + k)
    roots = {find(count + k) for k in range(len(kept_pins))}
    if len(kept_pins) > 1 and len(roots) > 1:
        return None
    return [elements[i] for i in sorted(alive)]


# ------------------------------------------------------------------------------
# Prepare: the patched design and the scratch design for routing
# ------------------------------------------------------------------------------

def prepare(arguments):
    vias = read_vias(arguments.tech_lef)
    for name, layers in vias.items():
        if layers:
            VIA_LAYERS[name] = sorted(layers)[0]
    design = Design(arguments.def_file)
    change = json.load(open(arguments.change))
    metals = change_metals(arguments.layers)
    pins_lef, sizes = read_pin_shapes(arguments.lef, {master for master, _, _ in design.components.values()})

    # Pin moves, by net
    removed, added, new_nets = {}, {}, []
    for move in change["moves"]:
        cell, pin, old, new = move["cell"], move["pin"], move["from"], move["to"]
        if cell not in design.components:
            raise DefError(f"{cell} is not placed")
        raw = (design.raw[cell], pin)
        if old is not None:
            if old not in design.nets:
                raise DefError(f"no net {old}")
            if raw not in design.nets[old].pins:
                raise DefError(f"{cell}/{pin} is not on {old}")
            removed.setdefault(old, set()).add((cell, pin))
        added.setdefault(new, []).append(raw)
        if new not in design.nets and new not in new_nets:
            new_nets.append(new)

    plan = {"new": [], "rerouted": [], "cut": [], "junction": {}}
    for name in new_nets:
        net = Net(f"- {name} + USE SIGNAL ;")
        design.nets[name] = net
        design.order.append(name)
        plan["new"].append(name)

    scratch_nets = {}
    for name in sorted(set(removed) | set(added)):
        if name in plan["new"]:
            net = design.nets[name]
            net.pins = list(added[name])
            scratch_nets[name] = Net(net.text())
            continue
        net = design.nets[name]
        if any(cell == "PIN" for cell, _ in net.pins):
            raise DefError(f"{name} reaches a port, which this script does not cut")
        gone = removed.get(name, set())
        kept = net.routing and cut(net, gone, design, vias, pins_lef, sizes) if gone else None
        if gone and not kept and net.routing and added.get(name):
            kept = None
        if gone and kept is None and net.routing:
            # Reroute the whole net in the change's layers
            net.pins = [p for p in net.pins if (plain(p[0]), p[1]) not in gone] + added.get(name, [])
            net.routing = ""
            plan["rerouted"].append(name)
            if len(net.pins) > 1:
                scratch_nets[name] = Net(net.text())
            continue
        if gone:
            net.pins = [p for p in net.pins if (plain(p[0]), p[1]) not in gone]
            net.routing = " NEW ".join(element_text(e) for e in kept) if kept else ""
            plan["cut"].append(name)
        if added.get(name):
            # New loads join the kept wiring at its driver, whose output pin
            # has the most room for a second way in
            outputs = [p for p in net.pins if p[1] in ("Y", "QN", "Q", "L", "H")]
            if len(outputs) != 1:
                raise DefError(f"{name} has {len(outputs)} drivers")
            junction = outputs[0]
            # A net whose wiring lies on the change's layers stays a regular
            # net in the scratch design, where the router loads its wiring and
            # adds the branch. One with wiring above them would be routed anew
            # there, so its wiring is held as special wiring under its own name
            # and the branch runs from its junction pin.
            inside = all(allowed(e, metals, vias) for e in parse_routing(net.routing, vias))
            plan["junction"][name] = {"net": name, "pin": list(junction), "held": net.routing,
                                      "mode": "regular" if inside else "special"}
            if inside:
                net.pins = net.pins + list(added[name])
                scratch_nets[name] = Net(net.text())
            else:
                branch = f"{name}__eco2"
                scratch = Net(f"- {branch} + USE SIGNAL ;")
                scratch.raw_name = net.raw_name + "__eco2"
                scratch.pins = [junction] + list(added[name])
                scratch_nets[branch] = scratch
                plan["junction"][branch] = plan["junction"].pop(name)
                net.pins = net.pins + list(added[name])

    # Patched design: every net with its new pins and kept wiring
    with open(arguments.patched, "w") as out:
        out.write("\n".join(design.lines[:design.index["NETS"]]) + "\n")
        out.write(f"NETS {len(design.order)} ;\n")
        for name in design.order:
            out.write(design.nets[name].text() + "\n")
        out.write("\n".join(design.lines[design.index["END NETS"]:]))

    # Scratch design: held wiring as special nets, and the nets to route as
    # regular nets. A tapped net's pins other than its junction stay off it,
    # so that the router does not route them again.
    special = design.section("SPECIALNETS", "END SPECIALNETS")
    held = []
    for name in design.order:
        net = design.nets[name]
        if not net.routing or name in scratch_nets:
            continue
        branch = plan["junction"].get(f"{name}__eco2")
        skip = [tuple(branch["pin"])] if branch else []
        skip += added.get(name, []) if branch else []
        pieces = [special_text(e, vias) for e in parse_routing(net.routing, vias)]
        pins = " ".join(f"( {cell} {pin} )" for cell, pin in net.pins if (cell, pin) not in skip)
        held.append(f"    - {net.raw_name} {pins}\n      + ROUTED " + "\n      NEW ".join(pieces)
                    + "\n      + USE SIGNAL ;")
    count = int(design.lines[design.index["SPECIALNETS"]].split()[1]) + len(held)
    with open(arguments.scratch, "w") as out:
        out.write("\n".join(design.lines[:design.index["SPECIALNETS"]]) + "\n")
        out.write(f"SPECIALNETS {count} ;\n")
        out.write("\n".join(special) + "\n")
        out.write("\n".join(held) + "\n")
        out.write("END SPECIALNETS\n")
        between = design.lines[design.index["END SPECIALNETS"] + 1:design.index["NETS"]]
        out.write("\n".join(between) + "\n")
        out.write(f"NETS {len(scratch_nets)} ;\n")
        for name in sorted(scratch_nets):
            out.write(scratch_nets[name].text() + "\n")
        out.write("\n".join(design.lines[design.index["END NETS"]:]))

    plan["routed"] = sorted(scratch_nets)
    json.dump(plan, open(arguments.routes, "w"), indent=1)
    print(f"eco2_def: {len(plan['new'])} new nets, {len(plan['cut'])} cut, {len(plan['rerouted'])} rerouted whole, "
          f"{len(plan['junction'])} joined at a pin, {len(scratch_nets)} nets to route")


# ------------------------------------------------------------------------------
# Splice: routes of the scratch design into the patched design
# ------------------------------------------------------------------------------

def change_metals(layers):
    """Metal layers that a change routed on LOW-TOP may alter: M1, where
    pins are reached, up to TOP."""
    top = int(layers.split("-")[1].lstrip("M"))
    return {f"M{index}" for index in range(1, top + 1)}


def normal(element):
    if element[0] == "seg":
        return ("seg", element[1], min(element[2], element[3]), max(element[2], element[3]))
    return element


def allowed(element, metals, vias):
    if element[0] == "via":
        return all(layer in metals for layer in vias[element[1]])
    return element[1] in metals


def splice(arguments):
    plan = json.load(open(arguments.routes))
    vias = read_vias(arguments.tech_lef)
    for name, layers in vias.items():
        if layers:
            VIA_LAYERS[name] = sorted(layers)[0]
    metals = change_metals(arguments.layers)
    patched = Design(arguments.patched)
    routed = Design(arguments.routed)
    for name in plan["routed"]:
        if name not in routed.nets:
            raise DefError(f"{name} is missing from the routed design")
        routing = routed.nets[name].routing
        if not routing:
            raise DefError(f"{name} has no wiring in the routed design")
        # A tapped net takes its whole routed wiring. The router may move
        # its old wires to make way, but only on the change's layers.
        mode = plan["junction"].get(name, {}).get("mode")
        net = patched.nets[plan["junction"][name]["net"] if mode == "special" else name]
        if mode == "regular":
            before = {normal(e) for e in parse_routing(plan["junction"][name]["held"], vias)}
            after = {normal(e) for e in parse_routing(routing, vias)}
            outside = [e for e in before ^ after if not allowed(e, metals, vias)]
            if outside:
                raise DefError(f"the router changed {len(outside)} wires of {name} on held layers, "
                               f"such as {outside[0]}")
        else:
            outside = [e for e in parse_routing(routing, vias) if not allowed(e, metals, vias)]
            if outside:
                raise DefError(f"{name} has new wiring on held layers, such as {outside[0]}")
        if mode == "special":
            routing = f"{plan['junction'][name]['held']} NEW {routing}"
        net.routing = routing
    with open(arguments.output, "w") as out:
        out.write("\n".join(supply_pins_last(patched)) + "\n")
        out.write(f"NETS {len(patched.order)} ;\n")
        for name in patched.order:
            out.write(patched.nets[name].text() + "\n")
        out.write("\n".join(patched.lines[patched.index["END NETS"]:]))
    print(f"eco2_def: {len(plan['routed'])} routed nets spliced")


def supply_pins_last(design):
    """The lines up to NETS, with the supply pins moved to the end of PINS.
    The DEF writer puts them first, but the release database holds them
    last, and the abstract lists its pins in the order of the database that
    reads the DEF, so this keeps the abstract equal to the release's."""
    lines = design.lines[:design.index["NETS"]]
    start, end = design.index["PINS"], design.index["END PINS"]
    pins, current = [], []
    for line in lines[start + 1:end]:
        if line.strip().startswith("- ") and current:
            pins.append(current)
            current = []
        current.append(line)
    if current:
        pins.append(current)
    supply = [pin for pin in pins if re.search(r"\+ USE (POWER|GROUND)", " ".join(pin))]
    if len(supply) != 2:
        raise DefError(f"{len(supply)} supply pins in PINS, where VDD and VSS are expected")
    ordered = [pin for pin in pins if pin not in supply] + supply
    return lines[:start + 1] + [line for pin in ordered for line in pin] + lines[end:]


# ------------------------------------------------------------------------------
# Wires: boxes of the change's nets, for the layout picture
# ------------------------------------------------------------------------------

def wires(arguments):
    vias = read_vias(arguments.tech_lef)
    for name, layers in vias.items():
        if layers:
            VIA_LAYERS[name] = sorted(layers)[0]
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    design = Design(arguments.def_file)
    count = 0
    with open(arguments.output, "w") as out:
        for name in names:
            if name not in design.nets:
                raise DefError(f"{name} is not in {arguments.def_file}")
            for element in parse_routing(design.nets[name].routing, vias):
                if element[0] == "seg":
                    layer, (x0, y0, x1, y1) = element_shapes(element, vias)[0]
                    out.write(f"wire {x0} {y0} {x1} {y1}\n")
                    count += 1
    print(f"eco2_def: {count} wire segments of {len(names)} nets")


def main():
    parser = argparse.ArgumentParser(description="Cut, hold and splice the wiring of a metal-only change.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--change", required=True)
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--patched", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--routes", required=True)
    first.add_argument("--layers", required=True, help="routing layers of the change, such as M2-M4")
    second = commands.add_parser("splice")
    second.add_argument("--patched", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--routes", required=True)
    second.add_argument("--tech-lef", required=True)
    second.add_argument("--layers", required=True, help="routing layers of the change, such as M2-M4")
    second.add_argument("-o", "--output", required=True)
    third = commands.add_parser("wires")
    third.add_argument("--def", dest="def_file", required=True)
    third.add_argument("--nets", required=True, help="nets to draw, one a line")
    third.add_argument("--tech-lef", required=True)
    third.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "splice": splice, "wires": wires}[arguments.command](arguments)
    except (OSError, DefError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"eco2_def: {error}")


if __name__ == "__main__":
    main()
