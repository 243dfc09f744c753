#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_by_unit.py : sign-off power by group and by unit
# ------------------------------------------------------------------------------

import argparse
import collections
import csv
import os
import re
import statistics
import sys
import tomllib

import cell_names

LIMITS = "signoff/pomelo_psa.limits.toml"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class PowerError(ValueError):
    pass


# ------------------------------------------------------------------------------
# Sign-off files
# ------------------------------------------------------------------------------

def read_groups(path):
    """Instances that the sign-off counts as sequential and as clock."""
    groups = collections.defaultdict(set)
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("GROUP "):
                words = line.rstrip("\n").split(" ", 2)
                if len(words) != 3 or words[1] not in ("sequential", "clock"):
                    raise PowerError(f"{path}:{number}: group line not read: {line.strip()[:100]}")
                groups[words[1]].add(words[2])
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished or not groups["clock"]:
        raise PowerError(f"{path}: no clock group, or the run did not finish")
    return groups


def read_instances(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise PowerError(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise PowerError(f"{path}:{number}: {len(fields)} fields: {' '.join(fields)[:100]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: power not a number: {' '.join(fields)[:100]}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


def read_activity(path):
    """Toggle rate of every pin, by instance and pin name."""
    rates = collections.defaultdict(dict)
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    applied = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # The annotation ends with the loop that applies it
            if line.startswith("foreach {objects setter}"):
                applied = True
                break
            match = pattern.match(line.strip())
            if not match:
                raise PowerError(f"{path}:{number}: activity line not read: {line.strip()[:100]}")
            name = cell_names.plain(match.group(1))
            instance, _, pin = name.rpartition(".")
            rates[instance or name][pin] = float(match.group(2))
    if not applied or not rates:
        raise PowerError(f"{path}: no activity, or no loop that applies it")
    return rates


def macro_extra(limits):
    with open(limits, "rb") as handle:
        table = tomllib.load(handle)
    extra = table.get("power", {}).get("macro_mw", {})
    if not extra:
        raise PowerError(f"{limits}: no [power] macro_mw")
    return {master: value / 1000.0 for master, value in extra.items()}


# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

def clock_pin_energy(rows, groups, rates):
    """Internal energy per clock toggle of each register master, from the
    registers whose data pins never toggle in the workload."""
    samples = collections.defaultdict(list)
    for name, cell, internal, _, _, _ in rows:
        if name not in groups["sequential"] or cell.startswith("fakeram"):
            continue
        pins = rates.get(name, {})
        clock = pins.get("CLK", 0.0)
        if clock > 0 and all(rate == 0 for pin, rate in pins.items() if pin != "CLK"):
            samples[cell].append(internal / clock)
    return {cell: (statistics.median(values), len(values)) for cell, values in samples.items()}


# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------

def kind_of(name, cell, groups):
    if cell.startswith("fakeram"):
        return "macro"
    if name in groups["clock"]:
        return "clock gate" if cell.startswith("ICG") else "clock buffer"
    if name in groups["sequential"]:
        return "register"
    group, _ = cell_names.origin(name)
    return {"rtl": "logic", "eco1": "logic"}.get(group, group)


def tally(power_folder, activity, limits):
    groups = read_groups(os.path.join(power_folder, "clocks.log"))
    rows = read_instances(os.path.join(power_folder, "instances.tsv"))
    extra = macro_extra(limits)
    rates = read_activity(activity) if activity else {}
    energy = clock_pin_energy(rows, groups, rates) if rates else {}

    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_origin = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    signoff = collections.Counter()
    unsplit = 0
    for name, cell, internal, switching, leakage, total in rows:
        kind = kind_of(name, cell, groups)
        if kind == "physical" and total == 0.0:
            continue
        pieces = [(kind, internal, switching, leakage, total)]
        if kind == "register" and energy:
            clock = rates.get(name, {}).get("CLK", 0.0)
            if cell in energy:
                pin = min(internal, energy[cell][0] * clock)
                pieces = [("register clock pin", pin, 0.0, 0.0, pin),
                          ("register data", internal - pin, switching, leakage, total - pin)]
            else:
                unsplit += 1
        for label, *values in pieces:
            entry = by_group[label]
            entry[0] += 1 if label != "register clock pin" else 0
            for index, value in enumerate(values):
                entry[index + 1] += value
        if kind == "macro":
            by_group["macro, sign-off addition"][4] += extra.get(cell, 0.0)

        group, text = cell_names.origin(name)
        if kind in ("clock buffer", "clock gate"):
            row = "clock tree"
        elif group in ("rtl", "eco1"):
            row = cell_names.unit(name) + (" (SRAM)" if kind == "macro" else "")
        else:
            row = {"hold": "hold buffers", "spare": "spares", "port": "port buffers",
                   "scan": "scan output gates", "remap": "remapped logic",
                   "repair": "other repair buffers", "physical": "taps and fill"}[group]
        if group not in ("rtl", "eco1"):
            entry = by_origin[text]
            entry[0] += 1
            for index, value in enumerate((internal, switching, leakage, total)):
                entry[index + 1] += value
        entry = by_unit[row]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            entry[index + 1] += value

        signoff[{"macro": "macro", "register": "sequential", "clock buffer": "clock",
                 "clock gate": "clock"}.get(kind, "combinational")] += total
    signoff["macro"] += sum(extra.get(cell, 0.0) for _, cell, *_ in rows if cell.startswith("fakeram"))
    return by_group, by_unit, signoff, energy, unsplit, by_origin


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(title, names, current, base):
    print(title)
    if base is None:
        print(f"  {'':32} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
        for name in names:
            cells, internal, switching, leakage, total = current.get(name, [0, 0, 0, 0, 0])
            print(f"  {name:32} {cells:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                  f"{leakage * 1e3:8.3f} {total * 1e3:9.3f}")
    else:
        print(f"  {'':32} {'cells':>7} {'base':>7} {'total mW':>9} {'base':>9} {'change':>8} {'leak':>6} {'base':>6}")
        for name in names:
            cells, _, _, leakage, total = current.get(name, [0, 0, 0, 0, 0])
            base_cells, _, _, base_leakage, base_total = base.get(name, [0, 0, 0, 0, 0])
            print(f"  {name:32} {cells:7d} {base_cells:7d} {total * 1e3:9.3f} {base_total * 1e3:9.3f} "
                  f"{(total - base_total) * 1e3:+8.3f} {leakage * 1e3:6.3f} {base_leakage * 1e3:6.3f}")
    print()


def unit_order(name):
    path = re.match(r"^g_path\[(\d+)\](.*)$", name)
    if path:
        return (0, int(path.group(1)), path.group(2))
    rows = ["clock tree", "hold buffers", "other repair buffers", "remapped logic", "port buffers",
            "scan output gates", "spares", "taps and fill"]
    if name in rows:
        return (2, rows.index(name), "")
    return (1, 0, name)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group and unit.")
    parser.add_argument("power", help="sign-off power folder (instances.tsv, clocks.log)")
    parser.add_argument("--activity", help="workload activity.tcl, to split the registers' clock pins off")
    parser.add_argument("--base", help="power folder of the layout to compare with")
    parser.add_argument("--base-activity")
    parser.add_argument("--limits", default=LIMITS)
    args = parser.parse_args()

    try:
        current = tally(args.power, args.activity, args.limits)
        base = tally(args.base, args.base_activity, args.limits) if args.base else None
    except (OSError, PowerError, cell_names.NameError_) as error:
        print(f"power_by_unit: FAIL: {error}")
        return 1

    by_group, by_unit, signoff, energy, unsplit, by_origin = current
    print("Sign-off groups (mW): " + "  ".join(f"{key} {value * 1e3:.3f}" for key, value in sorted(signoff.items()))
          + f"  total {sum(signoff.values()) * 1e3:.3f}")
    if base:
        print("Base groups (mW):     " + "  ".join(f"{key} {value * 1e3:.3f}" for key, value in sorted(base[2].items()))
              + f"  total {sum(base[2].values()) * 1e3:.3f}")
    print()
    if energy:
        print("Clock-pin energy per toggle, from registers whose other pins never toggle:")
        for cell, (value, count) in sorted(energy.items()):
            print(f"  {cell:24} {value * 1e15:7.3f} fJ  ({count} registers)")
        if unsplit:
            print(f"  {unsplit} registers of masters without such a sample are left whole")
        print()

    groups = ["macro", "macro, sign-off addition", "clock buffer", "clock gate", "register clock pin",
              "register data", "register", "logic", "remap", "hold", "repair", "port", "scan", "spare"]
    groups = [name for name in groups if name in by_group or (base and name in base[0])]
    table("Power by group", groups, by_group, base[0] if base else None)
    units = set(by_unit) | (set(base[1]) if base else set())
    table("Power by unit", sorted(units, key=unit_order), by_unit, base[1] if base else None)
    origins = set(by_origin) | (set(base[5]) if base else set())
    table("Cells added by the flow, by name prefix", sorted(origins), by_origin, base[5] if base else None)
    return 0


if __name__ == "__main__":
    sys.exit(main())
