#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_buffers.py : hold buffers by the path they serve
# ------------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import statistics
import sys

import cell_names
import clock_tree
import layout_def

HOLD = re.compile(r"^hold\d+$")
PATH_COLUMNS = ["endpoint", "slack_ps", "startpoint", "skew_ps"]
CLOCK_COLUMNS = ["clock_pin", "early_ps", "late_ps"]


def read_chains(path):
    """{flop: (chain, position)} from the flow's chain record."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: chain line not read: {line.strip()[:100]}")
            chains[words[3]] = (int(words[0]), int(words[1]))
    if not chains:
        raise ValueError(f"{path}: no chain entries")
    return chains


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != columns:
            raise ValueError(f"{path}:1: header is not {' '.join(columns)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(columns):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            rows.append((number, fields))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def read_paths(path):
    """Worst hold path into each endpoint."""
    paths = {}
    for number, fields in read_table(path, PATH_COLUMNS):
        try:
            values = [float(fields[index]) for index in (1, 3)]
        except ValueError:
            raise ValueError(f"{path}:{number}: figure not a number: {' '.join(fields)[:100]}")
        paths[fields[0]] = dict(zip(("slack", "skew"), values), start=fields[2])
    return paths


def read_clocks(path):
    clocks = {}
    for number, fields in read_table(path, CLOCK_COLUMNS):
        try:
            clocks[fields[0].rsplit("/", 1)[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise ValueError(f"{path}:{number}: arrival not a number: {' '.join(fields)[:100]}")
    return clocks


# ------------------------------------------------------------------------------
# Hold chains
# ------------------------------------------------------------------------------

def sink_kind(wiring, inst, pin):
    if inst == "PIN":
        return "port"
    master = wiring.master(inst)
    if master.startswith("fakeram"):
        return "SRAM pin"
    if master.startswith(("SDF", "DFF")):
        return {"SI": "scan input SI", "D": "register D"}.get(pin, f"register {pin}")
    if master.startswith("ICG"):
        return f"clock gate {pin}"
    return "logic input"


def hold_chains(wiring):
    """One entry for each chain of hold buffers: its buffers, source and sinks."""
    buffers = {inst for inst in wiring.layout.cells if HOLD.match(inst)}
    heads = [inst for inst in sorted(buffers)
             if wiring.driver.get(wiring.net_of.get((inst, "A")), (None,))[0] not in buffers]
    chains = []
    for head in heads:
        members, sinks, queue = [], [], [head]
        while queue:
            inst = queue.pop()
            members.append(inst)
            for load in wiring.loads.get(wiring.net_of.get((inst, "Y")), []):
                if load[0] in buffers:
                    queue.append(load[0])
                else:
                    sinks.append(load)
        source = wiring.driver.get(wiring.net_of.get((head, "A")), ("-", "-"))
        chains.append({"buffers": members, "source": source, "sinks": sinks})
    seen = sum(len(chain["buffers"]) for chain in chains)
    if seen != len(buffers):
        raise ValueError(f"{len(buffers)} hold buffers, but the chains hold {seen}")
    return chains, len(buffers)


def endpoint_name(sink):
    inst, pin = sink
    return pin if inst == "PIN" else f"{cell_names.plain(inst)}/{pin}"


def launch_flop(wiring, source):
    """The flop behind a source through plain buffers and inverters."""
    inst, pin = source
    for _ in range(20):
        if inst in ("-", "PIN"):
            return None
        master = wiring.master(inst)
        if master.startswith(("SDF", "DFF")):
            return inst
        if not re.match(r"^(BUF|INV|HB)", master):
            return None
        inst, pin = wiring.driver.get(wiring.net_of.get((inst, "A")), ("-", "-"))
    return None


def divergence(wiring, launch, capture):
    """The last common tree cell of two clock pins and the two cells below it."""
    up = wiring.clock_path(launch)
    down = wiring.clock_path(capture)
    common = 0
    while common < min(len(up), len(down)) and up[common] == down[common]:
        common += 1
    top = up[common - 1] if common else "clk_i"
    return common, top, up, down


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def spread(values):
    if not values:
        return f"{'':>7} {'':>7} {'':>7}"
    return f"{min(values):7.1f} {statistics.median(values):7.1f} {max(values):7.1f}"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by the path they serve.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--chains", required=True, help="scan chain record of the flow")
    parser.add_argument("--endpoints", help="write the pins that the hold chains serve to this file")
    parser.add_argument("--func-paths", help="hold_paths.tcl paths in func mode at FF")
    parser.add_argument("--shift-paths", help="hold_paths.tcl paths in shift mode at FF")
    parser.add_argument("--shift-clocks", help="hold_paths.tcl clock arrivals in shift mode at FF")
    parser.add_argument("--list", help="write one line per hold chain to this file")
    args = parser.parse_args()

    layout = layout_def.read_or_exit(args.def_file, "hold_buffers")
    try:
        wiring = clock_tree.Connectivity(layout)
        chain_of = read_chains(args.chains)
        func = read_paths(args.func_paths) if args.func_paths else {}
        shift = read_paths(args.shift_paths) if args.shift_paths else {}
        arrivals = read_clocks(args.shift_clocks) if args.shift_clocks else {}
        chains, total = hold_chains(wiring)
    except (OSError, ValueError) as error:
        print(f"hold_buffers: FAIL: {error}")
        return 1

    masters = collections.Counter(layout.cells[inst][0] for chain in chains for inst in chain["buffers"])
    print(f"Hold buffers (cells named hold<N>): {total} in {len(chains)} chains")
    print("  " + "  ".join(f"{master} {count}" for master, count in masters.most_common()))
    print()

    # Class of each chain by the sinks it reaches
    classes = collections.defaultdict(lambda: [0, 0, collections.Counter()])
    links = collections.defaultdict(lambda: [0, 0, 0])
    gates = collections.Counter()
    depths = collections.Counter()
    skews = collections.defaultdict(list)
    lines = []
    for chain in chains:
        kinds = sorted({sink_kind(wiring, *sink) for sink in chain["sinks"]})
        label = kinds[0] if len(kinds) == 1 else "mixed: " + ", ".join(kinds)
        entry = classes[label]
        entry[0] += 1
        entry[1] += len(chain["buffers"])
        for sink in chain["sinks"]:
            entry[2][cell_names.unit(sink[0]) if sink[0] != "PIN" else "port"] += len(chain["buffers"])
        timing = shift if label == "scan input SI" else func
        ends = [endpoint_name(sink) for sink in chain["sinks"]]
        found = [timing[end] for end in ends if end in timing]
        path = min(found, key=lambda item: item["slack"]) if found else None
        if path:
            skews[label].append(path["skew"])

        if label == "scan input SI":
            capture = chain["sinks"][0][0]
            launch = launch_flop(wiring, chain["source"])
            number = chain_of.get(cell_names.plain(capture), (None,))[0]
            if launch is None:
                lines.append(f"{chain['buffers'][0]}\tscan\tno launch flop found")
                continue
            common, top, up, down = divergence(wiring, launch, capture)
            same_leaf = up[-1] == down[-1]
            links[number][0] += 1
            links[number][1] += len(chain["buffers"])
            links[number][2] += 0 if same_leaf else 1
            gates[(clock_tree.gate_of(up, layout), clock_tree.gate_of(down, layout))] += 1
            depths[(common, "same leaf" if same_leaf else "other leaf")] += 1
            lines.append(f"{chain['buffers'][0]}\tscan\t{len(chain['buffers'])}\t{cell_names.plain(launch)}\t"
                         f"{cell_names.plain(capture)}\t{cell_names.plain(top)}\t{cell_names.plain(up[-1])}\t"
                         f"{cell_names.plain(down[-1])}\t{path['skew'] if path else '-'}")
        else:
            lines.append(f"{chain['buffers'][0]}\t{label}\t{len(chain['buffers'])}\t"
                         f"{path['start'] if path else '-'}\t{ends[0]}\t-\t-\t-\t"
                         f"{path['skew'] if path else '-'}")

    print("Hold chains by the pin they end at (skew: capture minus launch clock, ps, at FF)")
    print(f"  {'class':34} {'chains':>6} {'buffers':>7} {'timed':>6} {'min':>7} {'median':>7} {'max':>7}")
    for label, (count, buffers, _) in sorted(classes.items(), key=lambda item: -item[1][1]):
        print(f"  {label:34} {count:6d} {buffers:7d} {len(skews[label]):6d} {spread(skews[label])}")
    print()

    print("Hold buffers by the unit of the pin they serve")
    units = collections.Counter()
    for label, (_, _, by_unit) in classes.items():
        for unit, count in by_unit.items():
            units[(label, unit)] += count
    for (label, unit), count in sorted(units.items(), key=lambda item: -item[1])[:25]:
        print(f"  {label:24} {unit:28} {count:6d}")
    print()

    # Every link of every chain, for comparison with those that needed buffers
    order = collections.defaultdict(dict)
    for flop, (number, position) in chain_of.items():
        order[number][position] = flop
    escaped = {cell_names.plain(inst): inst for inst in layout.cells}
    print("Scan shift links per chain: all links, those between leaves or gates, those with hold buffers")
    print(f"  {'chain':>5} {'links':>6} {'leaves':>6} {'gates':>6} {'held':>6} {'buffers':>7} {'leaves':>6}")
    relations = collections.defaultdict(list)
    for number in sorted(order):
        flops = [escaped[order[number][position]] for position in sorted(order[number])]
        paths = [wiring.clock_path(flop) for flop in flops]
        leaves = sum(1 for up, down in zip(paths, paths[1:]) if up[-1] != down[-1])
        gated = sum(1 for up, down in zip(paths, paths[1:])
                    if clock_tree.gate_of(up, layout) != clock_tree.gate_of(down, layout))
        held, buffers, crossing = links.get(number, (0, 0, 0))
        print(f"  {number:5d} {len(flops) - 1:6d} {leaves:6d} {gated:6d} {held:6d} {buffers:7d} {crossing:6d}")
        for launch, capture, up, down in zip(flops, flops[1:], paths, paths[1:]):
            launch, capture = cell_names.plain(launch), cell_names.plain(capture)
            if launch in arrivals and capture in arrivals:
                relation = "same leaf" if up[-1] == down[-1] else (
                    "other leaf, same gate" if clock_tree.gate_of(up, layout) == clock_tree.gate_of(down, layout)
                    else "other gate")
                relations[relation].append(arrivals[capture][1] - arrivals[launch][1])
    print()

    if relations:
        print("All shift links: capture minus launch clock arrival (late, at FF, ps)")
        print(f"  {'':24} {'links':>6} {'min':>7} {'median':>7} {'max':>7} {'> 20 ps':>7}")
        for relation, values in sorted(relations.items()):
            print(f"  {relation:24} {len(values):6d} {spread(values)} {sum(1 for value in values if value > 20):7d}")
        print()

    print("Scan shift links by the clock gates above launch and capture")
    for (launch, capture), count in gates.most_common(12):
        print(f"  {launch:34} -> {capture:34} {count:6d}")
    print()
    print("Scan shift links by the depth of their last common tree cell")
    for (depth, leaf), count in sorted(depths.items()):
        print(f"  depth {depth:2d}  {leaf:10} {count:6d}")

    if args.endpoints:
        with open(args.endpoints, "w") as handle:
            for chain in chains:
                for sink in chain["sinks"]:
                    if sink_kind(wiring, *sink) != "logic input":
                        handle.write(endpoint_name(sink) + "\n")

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("head\tclass\tbuffers\tlaunch\tcapture\tcommon\tlaunch_leaf\tcapture_leaf\tskew_ps\n")
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
