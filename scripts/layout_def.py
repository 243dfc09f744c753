# ------------------------------------------------------------------------------
# layout_def.py : cells, nets and routed wire from a DEF
# ------------------------------------------------------------------------------

import re
import sys

NET_OPTIONS = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT"}
ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(ValueError):
    pass


class Layout:
    def __init__(self):
        self.dbu = None
        self.cells = {}
        self.nets = {}
        self.ports = {}


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.wire = {}

    @property
    def length(self):
        return sum(self.wire.values())


def plain(name):
    return name.replace("\\", "")


def _fail(path, number, line, reason):
    raise DefError(f"{path}:{number}: {reason}: {line.strip()[:120]}")


def _route_length(tokens, net, path, number):
    """Adds the length of one routed path (layer, points, vias) to the net."""
    layer = tokens[0]
    points = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"{path}:{number}: point with {len(values)} values in net {net.name}")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            # A patch of metal, which adds no length
            close = tokens.index(")", index)
            index = close + 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif re.match(r"^[A-Za-z][\w\[\]]*$", token):
            # A via name after the last point
            index += 1
        else:
            raise DefError(f"{path}:{number}: unexpected route token {token!r} in net {net.name}")
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        net.wire[layer] = net.wire.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)


def _net_statement(tokens, layout, path, number):
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"{path}:{number}: net statement does not start with '-' and end with ';'")
    net = Net(tokens[1])
    index = 2
    tokens = tokens[:-1]
    while index < len(tokens) and tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise DefError(f"{path}:{number}: pin entry not closed in net {net.name}")
        net.pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{path}:{number}: unexpected token {tokens[index]!r} in net {net.name}")
        option = tokens[index + 1]
        if option in NET_OPTIONS:
            if option == "USE":
                net.use = tokens[index + 2]
            index += 3
        elif option in ROUTE_KINDS:
            end = len(tokens)
            for position in range(index + 2, len(tokens)):
                if tokens[position] == "+":
                    end = position
                    break
            segment = []
            for token in tokens[index + 2:end] + ["NEW"]:
                if token == "NEW":
                    if segment:
                        _route_length(segment, net, path, number)
                    segment = []
                else:
                    segment.append(token)
            index = end
        else:
            raise DefError(f"{path}:{number}: unknown net option {option!r} in net {net.name}")
    layout.nets[net.name] = net


def read(path, want_nets=True):
    """Reads a placed or routed DEF. Fails on any line of COMPONENTS or NETS
    that it cannot read."""
    layout = Layout()
    section = None
    statement = []
    start = 0
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    _fail(path, number, line, "statement not closed")
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*);\s*$", line)
                if not match:
                    _fail(path, number, line, "component not read")
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
                if not place:
                    _fail(path, number, line, "component without a place")
                layout.cells[match.group(1)] = (match.group(2), int(place.group(2)), int(place.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                    layout.ports[port] = None
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place:
                    layout.ports[port] = (int(place.group(2)), int(place.group(3)))
            elif section == "NETS" and want_nets:
                if not statement:
                    start = number
                    if words[0] != "-":
                        _fail(path, number, line, "net statement not read")
                statement.extend(words)
                if words[-1] == ";":
                    _net_statement(statement, layout, path, start)
                    statement = []
    if layout.dbu is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if not layout.cells:
        raise DefError(f"{path}: no COMPONENTS section")
    if want_nets and not layout.nets:
        raise DefError(f"{path}: no NETS section")
    return layout


def read_or_exit(path, tool, want_nets=True):
    try:
        return read(path, want_nets)
    except DefError as error:
        print(f"{tool}: FAIL: {error}")
        sys.exit(1)
