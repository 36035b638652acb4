#!/usr/bin/env python3
# Assembled GDS of the top

import argparse
import hashlib
import shutil
import sys

import klayout.db as db


def say(message):
    print(f"views_gds: {message}", flush=True)


def tree_shapes(layout, cell):
    return sum(layout.cell(index).shapes(layer).size()
               for index in [cell.cell_index()] + list(cell.called_cells())
               for layer in layout.layer_indexes())


# Digest a cell and every cell below it by name, layer and shape
# Shapes count once, because the flow's merge adds a second and third copy of
# each standard cell's shapes where the top and the partitions share it.
def tree_digest(layout, cell):
    digest = hashlib.sha256()
    for index in sorted([cell.cell_index()] + list(cell.called_cells()), key=lambda i: layout.cell(i).name):
        child = layout.cell(index)
        digest.update(f"cell {child.name}\n".encode())
        for layer in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
            shapes = child.shapes(layer)
            if shapes.size() == 0:
                continue
            digest.update(f"layer {layout.get_info(layer)}\n".encode())
            for text in sorted(set(str(shape) for shape in shapes.each())):
                digest.update(text.encode())
        for text in sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
                           for inst in child.each_inst()):
            digest.update(text.encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("out_gds")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=GDS")
    args = parser.parse_args()

    say(f"reading {args.top_gds}")
    top = db.Layout()
    top.read(args.top_gds)

    # Compare each partition in the top with its own final GDS
    missing = []
    for item in args.partition:
        name, path = item.split("=", 1)
        if not top.has_cell(name):
            say(f"FAIL  {name} is not in {args.top_gds}")
            return 1
        cell = top.cell(name)
        if tree_shapes(top, cell) == 0:
            say(f"{name} has no layout in the top, merging {path}")
            missing.append(path)
            continue
        own = db.Layout()
        own.read(path)
        if not own.has_cell(name):
            say(f"FAIL  {name} is not in {path}")
            return 1
        if tree_digest(top, cell) != tree_digest(own, own.cell(name)):
            say(f"FAIL  {name} in the top differs from {path}, so the top's GDS was not assembled from it")
            return 1
        say(f"{name} in the top matches {path}")

    # Copy the top's GDS when it holds every partition
    if not missing:
        shutil.copyfile(args.top_gds, args.out_gds)
        say(f"copied {args.top_gds} to {args.out_gds}")
        return 0

    # Merge the partitions that the top holds as empty cells
    # Cells of the same name are replaced, so that the standard cells that both
    # files hold are not doubled.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in missing:
        top.read(path, options)
    top.write(args.out_gds)
    say(f"merged {len(missing)} partitions into {args.out_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
