#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_layers.py    Layers that differ between two GDS streams
# ----------------------------------------------------------------------

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

try:
    import klayout.db as db
except ImportError as error:
    print(f"GDS LAYERS FAIL: no KLayout module in {sys.executable} ({error})")
    sys.exit(1)


def fail(message):
    print(f"GDS LAYERS FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def layer_names(path):
    # The kit's names read "19 / 0 M1 drawing"; the numbers are dropped
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        fail(f"{path}: no named layers")
    return names


def read(path, top_name):
    if not Path(path).is_file():
        fail(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    if not layout.has_cell(top_name):
        tops = ", ".join(cell.name for cell in layout.top_cells())
        fail(f"{path}: no cell {top_name} (top cells: {tops or 'none'})")
    return layout, layout.cell(top_name)


def flat_counts(layout, top):
    # Each cell's own shapes times its placements under the top, arrays
    # expanded
    placements = Counter({top.cell_index(): 1})
    counts = Counter()
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    for cell_index in layout.each_cell_top_down():
        copies = placements[cell_index]
        if not copies:
            continue
        cell = layout.cell(cell_index)
        for instance in cell.each_inst():
            placements[instance.cell_index] += copies * instance.size()
        for index, info in layers:
            shapes = cell.shapes(index).size()
            if shapes:
                counts[(info.layer, info.datatype)] += copies * shapes
    return counts


# ----------------------------------------------------------------------
# Areas that hold every difference
# ----------------------------------------------------------------------

def placements(layout, top_index, cell_index, memo):
    # Transformations from a cell to the top, one for each placement
    if cell_index == top_index:
        return [db.ICplxTrans()]
    if cell_index not in memo:
        found = []
        for parent in layout.cell(cell_index).each_parent_inst():
            inner = list(parent.child_inst().cell_inst.each_cplx_trans())
            for outer in placements(layout, top_index, parent.parent_cell_index(), memo):
                found.extend(outer * trans for trans in inner)
        memo[cell_index] = found
    return memo[cell_index]


def changed_areas(before, before_top, after, after_top, keys):
    # The cells of both streams are compared by name. Outside the boxes of
    # the shapes and instances that differ, at every placement of their
    # cell, the flattened layers are equal, so their XOR lies inside.
    diff = db.LayoutDiff()
    context = {}
    shapes = defaultdict(list)
    instances = defaultdict(list)

    def begin_cell(cell_a, cell_b):
        context["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        context["layer"] = (info.layer, info.datatype)

    # The objects handed to the callbacks are valid only during the call
    def shape(item, prop_id):
        box = db.Box(item.x, item.y, item.x, item.y) if isinstance(item, db.Text) else item.bbox()
        shapes[(context["cell"], context["layer"])].append(box.enlarged(1, 1))

    def instance(side):
        return lambda array, prop_id: instances[(context["cell"], side)].append(array.dup())

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text"):
        setattr(diff, f"on_{kind}_in_a_only", shape)
        setattr(diff, f"on_{kind}_in_b_only", shape)
    diff.on_instance_in_a_only = instance("before")
    diff.on_instance_in_b_only = instance("after")
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
    if diff.compare(before_top, after_top, flags):
        return {}, 0

    # A cell that only one stream holds is reached through instances that
    # differ, whose boxes cover it already.
    sides = {"before": (before, before_top.cell_index(), {}), "after": (after, after_top.cell_index(), {})}

    def transforms(name):
        if not (before.has_cell(name) and after.has_cell(name)):
            return []
        found = []
        for layout, top_index, memo in sides.values():
            found.extend(placements(layout, top_index, layout.cell(name).cell_index(), memo))
        return found

    boxes = defaultdict(list)
    for (name, key), found in shapes.items():
        for trans in transforms(name):
            boxes[key].extend(box.transformed(trans) for box in found)
    for (name, side), arrays in instances.items():
        outer = transforms(name)
        layout = sides[side][0]
        for key in keys:
            index = layout.find_layer(*key)
            if index is None:
                continue
            for array in arrays:
                child = layout.cell(array.cell_index).bbox(index)
                if child.empty():
                    continue
                for inner in array.each_cplx_trans():
                    box = child.transformed(inner).enlarged(1, 1)
                    boxes[key].extend(box.transformed(trans) for trans in outer)
    differences = sum(len(found) for found in shapes.values()) + sum(len(found) for found in instances.values())
    return {key: db.Region(found).merged() for key, found in boxes.items()}, differences


# ----------------------------------------------------------------------
# XOR and texts of one layer
# ----------------------------------------------------------------------

def layer_region(layout, top, index, area, store):
    if area is None:
        return db.Region(top.begin_shapes_rec(index), store)
    return db.Region(db.RecursiveShapeIterator(layout, top, index, area, True))


def layer_texts(layout, top, index, area):
    # A text's box is a point, which touches the area but never overlaps it
    if area is None:
        texts = db.Texts(top.begin_shapes_rec(index))
    else:
        texts = db.Texts(db.RecursiveShapeIterator(layout, top, index, area, False))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def compare_layer(before, before_top, after, after_top, key, area, store):
    # Shapes and texts are taken whole where they reach into the area.
    # Those outside it are equal in both streams and drop out.
    before_index = before.layer(*key)
    after_index = after.layer(*key)
    difference = (layer_region(before, before_top, before_index, area, store)
                  ^ layer_region(after, after_top, after_index, area, store))
    if area is not None:
        difference &= area
    texts_before = layer_texts(before, before_top, before_index, area)
    texts_after = layer_texts(after, after_top, after_index, area)
    texts = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
    return difference.count(), difference.area() * before.dbu * before.dbu, texts


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shapes of each layer in two GDS streams, and the shapes that differ")
    parser.add_argument("--before", required=True, help="stream of the earlier layout")
    parser.add_argument("--after", required=True, help="stream of the later layout")
    parser.add_argument("--top", required=True, help="top cell, compared flattened")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--out", help="the table as TSV")
    parser.add_argument("--full", action="store_true",
                        help="XOR every layer whole in the deep shape store, not only where the cells differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--same", action="store_true", help="fail when any layer differs")
    args = parser.parse_args()

    start = time.time()
    names = layer_names(args.layer_properties)
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top)
    if before.dbu != after.dbu:
        fail(f"database units differ: {before.dbu} um in {args.before}, {after.dbu} um in {args.after}")
    read_time = time.time() - start

    before_counts = flat_counts(before, before_top)
    after_counts = flat_counts(after, after_top)
    keys = sorted(set(before_counts) | set(after_counts))

    store = db.DeepShapeStore()
    store.threads = args.threads
    if args.full:
        areas, method = {key: None for key in keys}, "whole layers, deep"
    else:
        areas, differences = changed_areas(before, before_top, after, after_top, keys)
        method = f"{differences} differing shapes and instances"

    rows = []
    for key in keys:
        polygons, area, texts = 0, 0.0, 0
        if key in areas:
            polygons, area, texts = compare_layer(before, before_top, after, after_top, key, areas[key], store)
        rows.append((f"{key[0]}/{key[1]}", names.get(key, "-"), before_counts[key], after_counts[key],
                     polygons, area, texts))
    elapsed = time.time() - start

    header = ("layer", "name", "shapes before", "shapes after", "XOR polygons", "XOR area um2", "texts differing")
    lines = [header] + [(layer, name, str(count_before), str(count_after), str(polygons), f"{area:.4f}", str(texts))
                        for layer, name, count_before, count_after, polygons, area, texts in rows]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("  ".join(value.ljust(width) if column < 2 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(line, widths))))

    differing = [f"{layer} {name}" for layer, name, _, _, polygons, _, texts in rows if polygons or texts]
    summary = (f"GDS LAYERS {args.top}: {len(differing)} of {len(rows)} layers differ"
               + (f": {', '.join(differing)}" if differing else "")
               + f" ({method}; {elapsed:.0f} s, {read_time:.0f} s of it reading)")
    print(summary)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join("\t".join(line) for line in lines) + f"\n# {summary}\n")
    if args.same and differing:
        sys.exit(1)


if __name__ == "__main__":
    main()
