#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# wire_by_group.py : routed wire by driver unit and net class
# ------------------------------------------------------------------------------

import argparse
import collections
import sys

import cell_names
import clock_tree
import layout_def


def read_slices(path):
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: slice line not read: {line.strip()[:100]}")
            names.add(words[3])
    if not names:
        raise ValueError(f"{path}: no slice entries")
    return names


def driver_unit(wiring, net):
    """Unit of the cell that drives a net, looking back through repair and
    hold buffers, and whether the net lies behind such a buffer."""
    inst, pin = wiring.driver.get(net.name, ("-", "-"))
    buffered = False
    for _ in range(50):
        if inst == "-":
            return "undriven", buffered
        if inst == "PIN":
            return "port " + pin.split("[")[0], buffered
        group, _ = cell_names.origin(inst)
        if group not in ("repair", "hold"):
            break
        buffered = True
        inst, pin = wiring.driver.get(wiring.net_of.get((inst, "A")), ("-", "-"))
    if group in ("rtl", "eco1"):
        return cell_names.unit(inst), buffered
    return {"clock": "clock tree", "remap": "remapped logic", "port": "port buffers",
            "scan": "scan output gates", "spare": "spares"}.get(group, group), buffered


def net_class(wiring, net, slices):
    pins = net.pins
    masters = {inst: wiring.master(inst) for inst, _ in pins if inst != "PIN"}
    source, _ = wiring.driver.get(net.name, ("-", "-"))
    if net.use == "CLOCK":
        return "clock"
    for inst, pin in pins:
        if inst != "PIN" and masters[inst].startswith("fakeram"):
            owner = "state bank" if "256x128" in masters[inst] else "reference bank"
            side = "read" if pin.startswith("rd_out") else "write, address"
            return f"SRAM {side} ({owner})"
    if source == "PIN" or (source != "-" and cell_names.plain(source).startswith("u_dig_if.")):
        return "digitizer and ports"
    if source != "-" and cell_names.plain(source) in slices:
        return "from slice registers"
    if any(inst != "PIN" and pin == "D" and cell_names.plain(inst) in slices for inst, pin in pins):
        return "into slice registers"
    loads = [(inst, pin) for inst, pin in pins if (inst, pin) != wiring.driver.get(net.name)]
    if loads and all(pin == "SI" or (inst != "PIN" and cell_names.origin(inst)[0] == "hold") for inst, pin in loads):
        return "scan shift only"
    if source != "-" and masters[source].startswith(("SDF", "DFF")):
        return "from other registers"
    return "logic"


def chain_span(layout, path):
    """Manhattan length of every scan link, from flop origin to flop origin."""
    escaped = {cell_names.plain(inst): inst for inst in layout.cells}
    order = collections.defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or words[3] not in escaped:
                raise ValueError(f"{path}:{number}: chain line not read or flop not placed: {line.strip()[:100]}")
            order[int(words[0])][int(words[1])] = layout.cells[escaped[words[3]]][1:]
    total = 0
    links = 0
    for positions in order.values():
        places = [positions[index] for index in sorted(positions)]
        for (x0, y0), (x1, y1) in zip(places, places[1:]):
            total += abs(x1 - x0) + abs(y1 - y0)
            links += 1
    return links, total / layout.dbu


def tally(def_file, slice_file, chain_file):
    layout = layout_def.read_or_exit(def_file, "wire_by_group")
    wiring = clock_tree.Connectivity(layout)
    slices = read_slices(slice_file) if slice_file else set()
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0])
    for net in layout.nets.values():
        length = net.length / layout.dbu
        unit, buffered = driver_unit(wiring, net)
        for table, key in ((by_unit, unit + (", buffered" if buffered else "")),
                           (by_class, net_class(wiring, net, slices))):
            table[key][0] += 1
            table[key][1] += length
    span = chain_span(layout, chain_file) if chain_file else None
    return by_unit, by_class, span


def show(title, current, base):
    names = sorted(set(current) | set(base or {}), key=lambda name: -current.get(name, [0, 0.0])[1])
    print(title)
    if base is None:
        print(f"  {'':34} {'nets':>7} {'wire um':>10} {'um/net':>7}")
    else:
        print(f"  {'':34} {'nets':>7} {'base':>7} {'wire um':>10} {'base':>10} {'change':>9} {'um/net':>7} {'base':>7}")
    for name in names:
        nets, wire = current.get(name, [0, 0.0])
        per_net = wire / nets if nets else 0.0
        if base is None:
            print(f"  {name:34} {nets:7d} {wire:10.0f} {per_net:7.1f}")
        else:
            base_nets, base_wire = base.get(name, [0, 0.0])
            base_per_net = base_wire / base_nets if base_nets else 0.0
            print(f"  {name:34} {nets:7d} {base_nets:7d} {wire:10.0f} {base_wire:10.0f} {wire - base_wire:+9.0f} "
                  f"{per_net:7.1f} {base_per_net:7.1f}")
    total = sum(wire for _, wire in current.values())
    line = f"  {'total':34} {sum(nets for nets, _ in current.values()):7d}"
    if base is None:
        print(f"{line} {total:10.0f}")
    else:
        base_total = sum(wire for _, wire in base.values())
        print(f"{line} {sum(nets for nets, _ in base.values()):7d} {total:10.0f} {base_total:10.0f} "
              f"{total - base_total:+9.0f}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Routed wire by driver unit and net class.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--slices", help="slice site record of the flow")
    parser.add_argument("--chains", help="scan chain record of the flow")
    parser.add_argument("--base", help="routed DEF to compare with")
    parser.add_argument("--base-slices")
    parser.add_argument("--base-chains")
    args = parser.parse_args()

    try:
        current = tally(args.def_file, args.slices, args.chains)
        base = tally(args.base, args.base_slices, args.base_chains) if args.base else (None, None, None)
    except (OSError, ValueError) as error:
        print(f"wire_by_group: FAIL: {error}")
        return 1

    show("Routed wire by the unit of the driving cell", current[0], base[0])
    show("Routed wire by net class", current[1], base[1])
    for label, span in (("", current[2]), ("base ", base[2])):
        if span:
            print(f"Scan links of the {label}chain record: {span[0]} links, {span[1]:.0f} um flop to flop (Manhattan)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
