#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_gds.py    Read-back of a hand-off GDS
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


def die_area(path):
    # DIEAREA of a DEF, in um
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return [int(value) / units for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path}: no DIEAREA")


def content(layout, cell):
    # Shapes of the cell itself by layer, its instances and child names
    counts = {("instances",): sum(instance.size() for instance in cell.each_inst())}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index).size()
        if shapes:
            counts[("shapes", info.layer, info.datatype)] = shapes
    for child in cell.each_child_cell():
        counts[("child", layout.cell(child).name)] = 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Top cell, block cells and outline of a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the outline")
    parser.add_argument("--block", action="append", default=[], metavar="NAME:COUNT:DEF:GDS",
                        help="a hardened block's cell, its placements, the DEF of its outline and its own GDS")
    args = parser.parse_args()

    if not Path(args.gds).is_file() or Path(args.gds).stat().st_size == 0:
        fail(f"{args.gds} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds}: {error}")

    # One top cell, with the outline of the DEF
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, expected [{args.top}]")
    top = layout.cell(args.top)
    outline = die_area(args.def_file)

    def check_box(cell, wanted, what):
        box = cell.dbbox()
        found = [box.left, box.bottom, box.right, box.top]
        if any(abs(a - b) > layout.dbu for a, b in zip(found, wanted)):
            fail(f"{what} bounding box {found} um, outline {wanted} um")
        return box

    box = check_box(top, outline, args.top)
    print(f"GDS {args.top}: top cell {args.top}, {layout.cells()} cells, {layout.layers()} layers, "
          f"bounding box {box.width():.3f} x {box.height():.3f} um equal to the outline")

    # Hardened blocks merged in, each with its own outline and content
    for spec in args.block:
        name, count, block_def, block_gds = spec.split(":", 3)
        index = layout.cell_by_name(name) if layout.has_cell(name) else None
        if index is None:
            fail(f"no cell {name}")
        cell = layout.cell(index)
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == index)
        if placed != int(count):
            fail(f"{name} placed {placed} times in {args.top}, {count} planned")
        if cell.is_empty() or cell.child_cells() == 0:
            fail(f"{name} is empty in {args.gds}")
        block_box = check_box(cell, die_area(block_def), name)

        # The merged cell must hold the block's own stream unchanged
        own = db.Layout()
        try:
            own.read(block_gds)
        except RuntimeError as error:
            fail(f"{block_gds}: {error}")
        if not own.has_cell(name):
            fail(f"no cell {name} in {block_gds}")
        merged, original = content(layout, cell), content(own, own.cell(own.cell_by_name(name)))
        if merged != original:
            differing = sorted(key for key in set(merged) | set(original) if merged.get(key) != original.get(key))
            fail(f"{name} differs from {block_gds} in {len(differing)} entries, such as {differing[0]}")
        print(f"GDS {args.top}: {name} placed {placed} times, {cell.child_cells()} child cells, "
              f"bounding box {block_box.width():.3f} x {block_box.height():.3f} um equal to its outline, "
              f"{sum(value for key, value in merged.items() if key[0] == 'shapes')} shapes and "
              f"{merged[('instances',)]} instances as in its own GDS")


if __name__ == "__main__":
    main()
