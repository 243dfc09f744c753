#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# endpoints_by_unit.py : sign-off endpoints by unit and pipeline stage
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

TOOL = "endpoints_by_unit"
SIDES = {"setup": "max", "hold": "min"}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_and_stage(endpoint):
    """Unit and register group of an endpoint pin, e.g. g_path[1].u_welford, w7_rows_q."""
    endpoint = plain(endpoint)
    if "/" not in endpoint:
        return "ports", re.sub(r"\[\d+\]$", "", endpoint)
    instance, pin = endpoint.rsplit("/", 1)
    parts = instance.split(".")

    path = re.match(r"^g_path\[(\d+)\]$", parts[0])
    if path and len(parts) > 3 and parts[1] == "u_path" and parts[2].startswith("u_"):
        unit, inner = f"g_path[{path.group(1)}].{parts[2]}", parts[3:]
    elif path:
        unit, inner = f"g_path[{path.group(1)}]", parts[1:]
    elif len(parts) > 1:
        unit, inner = parts[0], parts[1:]
    else:
        unit, inner = "top", parts

    # Generate scopes keep their level as [*]. The register itself loses its
    # bit indices and the synthesis suffix ($_DFF_P_, $_SDFFE_PP0P_, $_12).
    scopes = [re.sub(r"\[\d+\]", "[*]", part) for part in inner[:-1]]
    leaf = re.sub(r"\$.*$", "", inner[-1])
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    stage = ".".join(scopes + [leaf])

    # Macro pins are told apart by the pin, since every bank has one instance
    if leaf == "u_macro":
        stage += "/" + re.sub(r"\[\d+\]$", "", pin)
    return unit, stage


def read_endpoints(path, side):
    """Worst slack in ps of every endpoint pin on one side, and the file's own worst slack."""
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    slacks = {}
    worst = None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == SIDES[side]:
                worst = parse_ns(fields[2], path, number) * 1000.0
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{path}:{number}: slack line with {len(fields)} fields: {line.strip()}")
            if fields[1] != SIDES[side]:
                continue
            slack = parse_ns(fields[4], path, number) * 1000.0
            endpoint = fields[5]
            if not endpoint:
                raise InputError(f"{path}:{number}: slack line without an endpoint")

            # A pin checked against two clocks counts once, at its worst
            if endpoint not in slacks or slack < slacks[endpoint]:
                slacks[endpoint] = slack

    if not slacks:
        raise InputError(f"{path}: no {side} slack lines")
    return slacks, worst


def parse_ns(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{number}: slack '{text}' is not a number")


def summarize(slacks):
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for endpoint, slack in slacks.items():
        unit, stage = unit_and_stage(endpoint)
        groups[unit][stage].append(slack)
    return groups


def row(name, values, width):
    negative = sum(value for value in values if value < 0)
    return f"  {name:{width}} {len(values):8d} {min(values):10.1f} {negative:12.1f}"


def main():
    parser = argparse.ArgumentParser(description="Sign-off endpoints by unit and pipeline stage.")
    parser.add_argument("tsv", help="sta.tsv of one mode and corner")
    parser.add_argument("--side", choices=sorted(SIDES), default="setup")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--all", action="store_true", help="every endpoint, not only the failing ones")
    choice.add_argument("--below", type=float, default=0.0, metavar="PS",
                        help="endpoints with slack under PS ps (default 0, the failing ones)")
    parser.add_argument("--expect", action="store_true", help="fail when no endpoint is selected")
    parser.add_argument("--top", type=int, default=0, metavar="N", help="stages listed per unit (default all)")
    args = parser.parse_args()

    try:
        slacks, worst = read_endpoints(args.tsv, args.side)
    except InputError as error:
        print(f"{TOOL}: FAIL: {error}", file=sys.stderr)
        return 1

    chosen = slacks if args.all else {pin: slack for pin, slack in slacks.items() if slack < args.below}
    worst_read = min(slacks.values())
    if not chosen and (args.expect or (worst is not None and worst < args.below)):
        reported = "" if worst is None else f", the file's worst slack is {worst:.1f} ps"
        print(f"{TOOL}: FAIL: no {args.side} endpoint below {args.below:g} ps{reported}", file=sys.stderr)
        return 1
    if worst is not None and abs(worst - worst_read) > 0.01:
        print(f"{TOOL}: FAIL: worst {args.side} slack of the endpoints ({worst_read:.1f} ps) "
              f"differs from the file's own ({worst:.1f} ps)", file=sys.stderr)
        return 1
    if not chosen:
        print(f"No {args.side} endpoint below {args.below:g} ps in {args.tsv} "
              f"({len(slacks)} endpoints, worst {worst_read:.1f} ps)")
        return 0

    groups = summarize(chosen)
    selection = "all" if args.all else f"below {args.below:g} ps"
    total = sum(value for value in chosen.values() if value < 0)
    print(f"{args.tsv}")
    print(f"{args.side} endpoints {selection}: {len(chosen)} of {len(slacks)}, "
          f"worst {min(chosen.values()):.1f} ps, TNS {total:.1f} ps")
    print()

    units = sorted(groups, key=lambda unit: min(min(values) for values in groups[unit].values()))
    width = max(26, max(len(unit) for unit in units))
    print("By unit")
    print(f"  {'unit':{width}} {'count':>8} {'worst ps':>10} {'TNS ps':>12}")
    for unit in units:
        values = [value for stage in groups[unit].values() for value in stage]
        print(row(unit, values, width))
    print()

    print("By stage")
    for unit in units:
        stages = sorted(groups[unit].items(), key=lambda item: min(item[1]))
        if args.top:
            stages = stages[:args.top]
        width = max(40, max(len(stage) for stage, _ in stages))
        print(f"  {unit}")
        for stage, values in stages:
            print(row("  " + stage, values, width + 2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
