# ------------------------------------------------------------------------------
# eco_patch.py : new registers and their logic, from the patched netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
OUTPUT_PREFIXES = ("rd_out",)

# Cells that end a cone: storage, clock gates and macros
BOUNDARY_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")

# Scan twin of each flip-flop that synthesis may choose
SCAN_TWIN = re.compile(r"^DFFHQNx(\d+)(_ASAP7_75t_[A-Z]+)$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: unescape(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[unescape(name)] = (master, pins)
    return ports, cells


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_PREFIXES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new gate and net names")
    parser.add_argument("--out", required=True, help="Tcl file with the patch")
    args = parser.parse_args()

    ports, patched = read_netlist(args.patched)
    _, start = read_netlist(args.start)

    drivers = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = (name, pin)

    def is_storage(name):
        return BOUNDARY_CELL.match(patched[name][0]) is not None

    # Inferred clock gates are named afresh by each synthesis run, so they are
    # matched through the registers behind them
    def is_register(name):
        return is_storage(name) and not patched[name][0].startswith("ICG")

    new_registers = sorted(name for name in patched if is_register(name) and name not in start)
    if not new_registers:
        sys.exit("eco_patch: the patched netlist has no register that the start database lacks")
    for name in new_registers:
        master = patched[name][0]
        if not SCAN_TWIN.match(master):
            sys.exit(f"eco_patch: new storage cell {name} is a {master}, which has no scan twin")

    # Walk each new register's cone back to registers of the start database,
    # ports and other new registers
    gates = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if net in ports:
            references[net] = ("port", net)
            return references[net]
        if net not in drivers:
            sys.exit(f"eco_patch: net {net} has no driver")
        driver, pin = drivers[net]
        if is_storage(driver) and driver in start:
            references[net] = ("pin", driver, pin)
            return references[net]
        references[net] = ("net", args.prefix + net)
        if is_storage(driver):
            return references[net]
        if patched[driver][0].startswith("TIE"):
            gates[driver] = patched[driver]
            return references[net]
        gates[driver] = patched[driver]
        for other_pin, other_net in patched[driver][1].items():
            if is_output(other_pin):
                references.setdefault(other_net, ("net", args.prefix + other_net))
        for input_pin, input_net in patched[driver][1].items():
            if not is_output(input_pin):
                reference(input_net)
        return references[net]

    for name in new_registers:
        reference(patched[name][1]["D"])
        reference(patched[name][1]["QN"])

    # Registers of the start database on the same clock net, for the leaf
    clock_peers = {}
    by_clock = {}
    for name, (master, pins) in patched.items():
        if is_register(name) and name in start and "CLK" in pins:
            by_clock.setdefault(pins["CLK"], []).append(name)
    for name in new_registers:
        clock_peers[name] = sorted(by_clock.get(patched[name][1]["CLK"], []))
        if not clock_peers[name]:
            sys.exit(f"eco_patch: no register of the start database shares the clock of {name}")

    def tcl_reference(net):
        kind, *rest = references[net]
        return "{" + " ".join([kind] + [f"{{{item}}}" for item in rest]) + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by flow/scripts/eco_patch.py from the patched netlist; do not edit\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = patched[name]
            drive, flavor = SCAN_TWIN.match(master).groups()
            out.write(f"  {{{{{name}}} SDFHx{drive}{flavor} {tcl_reference(pins['D'])} "
                      f"{tcl_reference(pins['QN'])} {{{' '.join('{' + p + '}' for p in clock_peers[name])}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in sorted(gates):
            master, pins = gates[name]
            connections = " ".join(f"{pin} {tcl_reference(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{args.prefix}{name}}} {master} {{{connections}}}}}\n")
        out.write("}\n")

    kinds = {}
    for name in gates:
        kinds[gates[name][0]] = kinds.get(gates[name][0], 0) + 1
    print(f"eco_patch: {len(new_registers)} new registers, {len(gates)} gates")
    for master in sorted(kinds):
        print(f"eco_patch:   {master:28s} {kinds[master]:4d}")
    boundary = sorted({r[1] for r in references.values() if r[0] == "pin"})
    print(f"eco_patch: {len(boundary)} registers of the start database tapped")


if __name__ == "__main__":
    main()
