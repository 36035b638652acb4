#!/usr/bin/env python3
# Assembled GDS check

import argparse
import os
import re
import sys

import klayout.db as db

failures = 0
passes = 0


def report(name, ok, detail):
    global failures, passes
    if ok:
        passes += 1
        print(f"pass  {name}: {detail}", flush=True)
    else:
        failures += 1
        print(f"FAIL  {name}: {detail}", flush=True)


def give_up(message):
    print(f"FAIL  inputs: {message}")
    print("GDS check: could not run")
    sys.exit(1)


# Read the die area from the header of a DEF
def def_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                return db.DBox(*[int(value) / units for value in match.groups()])
            if line.startswith("COMPONENTS"):
                break
    give_up(f"no UNITS and DIEAREA in the header of {path}")


def count_pairs(items, what):
    counts = {}
    for item in items:
        name, _, number = item.partition("=")
        if not number.isdigit():
            give_up(f"{what} '{item}' is not NAME=COUNT")
        counts[name] = int(number)
    return counts


# Count the placements of every cell below a cell, through the hierarchy
def placements(layout, cell):
    counts = {cell.cell_index(): 1}
    for parent in layout.each_cell_top_down():
        number = counts.get(parent, 0)
        if number == 0:
            continue
        for inst in layout.cell(parent).each_inst():
            counts[inst.cell_index] = counts.get(inst.cell_index, 0) + number * inst.cell_inst.size()
    return {layout.cell(index).name: number for index, number in counts.items()}


def tree_shapes(layout, cell):
    return sum(layout.cell(index).shapes(layer).size()
               for index in [cell.cell_index()] + list(cell.called_cells())
               for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=COUNT")
    parser.add_argument("--partition-def", action="append", default=[], metavar="CELL=DEF")
    parser.add_argument("--memory", action="append", default=[], metavar="CELL=COUNT")
    args = parser.parse_args()

    # Read the inputs
    for path in [args.gds, args.top_def] + [item.partition("=")[2] for item in args.partition_def]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            give_up(f"{path} is missing or empty")
    partitions = count_pairs(args.partition, "partition")
    memories = count_pairs(args.memory, "memory")
    if not partitions or not memories:
        give_up("no partitions or memories to count")
    print(f"GDS check of {args.gds}", flush=True)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        give_up(f"{args.gds} could not be read: {error}")

    # Check the top cell
    print("-- top cell")
    tops = [cell.name for cell in layout.top_cells()]
    report("top/name", tops == [args.top], f"top cells {', '.join(tops) or 'none'}, expected {args.top}")
    if not layout.has_cell(args.top):
        print(f"GDS check: {passes} passed, {failures} failed")
        return 1
    top = layout.cell(args.top)
    counts = placements(layout, top)

    # Check the die against the top's DEF
    print("-- die")
    die = def_die(args.top_def)
    box = top.dbbox()
    tolerance = layout.dbu
    same = all(abs(a - b) <= tolerance for a, b in
               [(box.left, die.left), (box.bottom, die.bottom), (box.right, die.right), (box.top, die.top)])
    report("die/top", same, f"{box.width():.3f} x {box.height():.3f} um at ({box.left:g}, {box.bottom:g}), "
           f"DEF die {die.width():.3f} x {die.height():.3f} um")

    # Check the partitions and their layout
    print("-- partitions")
    partition_defs = dict(item.split("=", 1) for item in args.partition_def)
    for name, expected in partitions.items():
        direct = sum(inst.cell_inst.size() for inst in top.each_inst()
                     if layout.cell(inst.cell_index).name == name)
        report(f"partition/{name}/instances", direct == expected,
               f"{direct} placed in {args.top}, expected {expected}")
        if not layout.has_cell(name):
            report(f"partition/{name}/layout", False, "no such cell")
            continue
        cell = layout.cell(name)
        own = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        shapes = tree_shapes(layout, cell)
        report(f"partition/{name}/layout", own > 0 and shapes > own,
               f"{own} shapes of its own, {shapes} with the {len(list(cell.called_cells()))} cells below it")
        if name in partition_defs:
            die = def_die(partition_defs[name])
            box = cell.dbbox()
            report(f"partition/{name}/die", not box.empty() and abs(box.width() - die.width()) <= tolerance
                   and abs(box.height() - die.height()) <= tolerance,
                   f"{'empty' if box.empty() else f'{box.width():.3f} x {box.height():.3f} um'}, "
                   f"DEF die {die.width():.3f} x {die.height():.3f} um")

    # Count the memories through the hierarchy
    # The kit's memory macros have no layout, so only their placements count.
    print("-- memories")
    for name, expected in memories.items():
        found = counts.get(name, 0)
        report(f"memory/{name}", found == expected, f"{found} placed, expected {expected}")
        if found and layout.has_cell(name) and tree_shapes(layout, layout.cell(name)) == 0:
            print(f"note  memory/{name}: the cell is empty, as the kit has no layout for it")
    total = sum(counts.get(name, 0) for name in memories)
    report("memory/total", total == sum(memories.values()), f"{total} placed, expected {sum(memories.values())}")

    # Sum up
    print(f"GDS check: {passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
