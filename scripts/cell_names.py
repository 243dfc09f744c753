# ------------------------------------------------------------------------------
# cell_names.py : unit and origin of a cell from its name
# ------------------------------------------------------------------------------

import re

# Cells that the layout flow adds carry a prefix and no hierarchy. Each
# prefix is listed with its origin, and an unknown one is an error.
FLOW_PREFIXES = [
    (r"^hold\d+$", "hold", "hold repair"),
    (r"^clkbuf_leaf_", "clock", "tree builder, leaf buffer"),
    (r"^clkbuf_", "clock", "tree builder, branch buffer"),
    (r"^clkload", "clock", "tree builder, dummy load"),
    (r"^bank_clock_", "clock", "bank clock branch (post_cts.tcl)"),
    (r"^port_clock_delay", "clock", "port register delay (post_cts.tcl)"),
    (r"^rebuffer\d+$", "repair", "timing repair, rebuffering"),
    (r"^split\d+$", "repair", "timing repair, load split"),
    (r"^load_slew\d+$", "repair", "design repair, slew and load"),
    (r"^max_cap\d+$", "repair", "design repair, capacitance"),
    (r"^wire\d+$", "repair", "design repair, long wire"),
    (r"^max_length\d+$", "repair", "design repair, long wire"),
    (r"^remap\d+$", "remap", "timing repair, gates remapped"),
    (r"^clone\d+$", "remap", "timing repair, gate clone"),
    (r"^input\d+$", "port", "input port buffer"),
    (r"^output\d+$", "port", "output port buffer"),
    (r"^eco_port_buffer_", "port", "input port buffer (eco.tcl)"),
    (r"^eco_slew_buffer_", "repair", "slew buffer (eco.tcl)"),
    (r"^scan_out_(gate|buffer)_\d+$", "scan", "scan output gate (scan_stitch.tcl)"),
    (r"^spare_\d+_", "spare", "spare module (spares.tcl)"),
    (r"^eco1_", "eco1", "revision 1 change (release 1.2)"),
    (r"^(FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW)", "physical", "fill, end cap and tap"),
]
PATTERNS = [(re.compile(pattern), group, origin) for pattern, group, origin in FLOW_PREFIXES]


class NameError_(ValueError):
    pass


def plain(name):
    return name.replace("\\", "")


def origin(name):
    """(group, origin) of a cell that the flow added, or ("rtl", unit)."""
    name = plain(name)
    if "." in name and not name.startswith("eco1_"):
        return "rtl", unit(name)
    for pattern, group, text in PATTERNS:
        if pattern.search(name):
            return group, text
    raise NameError_(f"cell {name}: no known prefix or hierarchy")


def unit(name):
    """g_path[N].u_UNIT, g_path[N] for the path's own cells, or the top unit."""
    name = plain(name)
    if name.startswith("eco1_"):
        name = name[len("eco1_"):]
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    path = re.match(r"^g_path\[(\d+)\]$", parts[0])
    if path:
        if len(parts) > 3 and parts[1] == "u_path" and parts[2].startswith("u_"):
            return f"g_path[{path.group(1)}].{parts[2]}"
        return f"g_path[{path.group(1)}]"
    return parts[0]


def vt(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if match:
        return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]
    if master.startswith("fakeram"):
        return "SRAM"
    raise NameError_(f"master {master}: no threshold suffix")
