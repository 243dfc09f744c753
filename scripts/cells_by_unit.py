#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cells_by_unit.py : cells, SLVT share and clock tree by unit
# ------------------------------------------------------------------------------

import argparse
import collections
import sys

import cell_names
import clock_tree
import layout_def


def tally(def_file):
    layout = layout_def.read_or_exit(def_file, "cells_by_unit")
    wiring = clock_tree.Connectivity(layout)
    cells = collections.defaultdict(collections.Counter)
    for inst, (master, _, _) in layout.cells.items():
        group, _ = cell_names.origin(inst)
        if group == "physical":
            continue
        row = cell_names.unit(inst) if group in ("rtl", "eco1") else group
        cells[row][cell_names.vt(master)] += 1

    # Tree cells and registers under each clock gate, or under the ungated root
    tree = collections.defaultdict(lambda: [set(), set(), 0])
    for inst, (master, _, _) in layout.cells.items():
        if not master.startswith(("SDF", "DFF")):
            continue
        path = wiring.clock_path(inst)
        entry = tree[clock_tree.gate_of(path, layout)]
        entry[2] += 1
        for cell in path:
            if not layout.cells[cell][0].startswith("ICG"):
                entry[0].add(cell)
        entry[1].add(path[-1])
    return cells, tree


def main():
    parser = argparse.ArgumentParser(description="Cells, SLVT share and clock tree by unit.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--base", help="final DEF to compare with")
    args = parser.parse_args()

    try:
        cells, tree = tally(args.def_file)
        base_cells, base_tree = tally(args.base) if args.base else ({}, {})
    except (OSError, ValueError) as error:
        print(f"cells_by_unit: FAIL: {error}")
        return 1

    print("Cells and SLVT share by unit")
    print(f"  {'':26} {'cells':>7} {'SLVT':>6} {'base':>7} {'SLVT':>6}")
    for name in sorted(set(cells) | set(base_cells)):
        count = sum(cells.get(name, {}).values())
        base_count = sum(base_cells.get(name, {}).values())
        share = 100 * cells.get(name, {}).get("SLVT", 0) / count if count else 0
        base_share = 100 * base_cells.get(name, {}).get("SLVT", 0) / base_count if base_count else 0
        print(f"  {name:26} {count:7d} {share:5.1f}% {base_count:7d} {base_share:5.1f}%")
    print()

    # A buffer above a gate is counted in every subtree that it serves
    print("Clock tree by the gate above the registers: buffers on their paths, leaves, registers")
    print(f"  {'':38} {'buffers':>7} {'leaves':>6} {'regs':>6} {'base':>7} {'leaves':>6} {'regs':>6}")
    for name in sorted(set(tree) | set(base_tree), key=lambda name: -tree.get(name, [(), (), 0])[2]):
        buffers, leaves, registers = tree.get(name, [set(), set(), 0])
        base_buffers, base_leaves, base_registers = base_tree.get(name, [set(), set(), 0])
        print(f"  {name:38} {len(buffers):7d} {len(leaves):6d} {registers:6d} "
              f"{len(base_buffers):7d} {len(base_leaves):6d} {base_registers:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
