#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_picture.py    IR drop picture of one rail for the documents
# ----------------------------------------------------------------------

import argparse
from pathlib import Path

import numpy as np

from check_current_balance import Unreadable, read_dbu, read_script
from ir_map import colours, read_voltages
from layout_picture import Canvas, fail, place_box, read_components, read_lef

EMPTY  = (236, 236, 236)
EDGE   = (40, 40, 40)
PIN    = (20, 20, 20)
BUMP   = (255, 255, 255)
TEXT   = (20, 20, 20)


# ----------------------------------------------------------------------
# Analysis outputs
# ----------------------------------------------------------------------

def bump_pads(sources, dbu, pad):
    # Feed points closer than a pad to each other belong to one bump
    centres = [((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu) for _, *box in sources]
    groups = []
    for x, y in centres:
        for group in groups:
            if any(abs(x - other[0]) <= pad and abs(y - other[1]) <= pad for other in group):
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    pads = []
    for group in groups:
        xs = [x for x, _ in group]
        ys = [y for _, y in group]
        pads.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, len(group)))
    return pads


def read_currents(path, outlines, pin_layer, sources, dbu, pads, pad):
    # One pass over the analysis's resistors. A node of a block's pin layer
    # that no via reaches is where the analysis draws the block's current.
    # Current that leaves a feed box belongs to the bump around it.
    if not Path(path).is_file():
        fail(f"missing {path}")
    boxes = [tuple(value / dbu for value in box) for _, *box in sources]
    source_layers = {layer for layer, *_ in sources}
    margin = 0.5 / dbu

    def in_source(layer, x, y):
        if layer not in source_layers:
            return False
        return any(x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin for x0, y0, x1, y1 in boxes)

    def outline_of(x, y):
        for index, (x0, y0, x1, y1) in enumerate(outlines):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    plain = {}
    via_nodes = set()
    bump_current = [0.0] * len(pads)
    with open(path) as text:
        header = text.readline()
        if not header.startswith("Node0 Layer"):
            fail(f"{path}: unexpected header {header.strip()[:60]!r}")
        for number, line in enumerate(text, start=2):
            fields = line.split(",")
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            first, second = fields[0], fields[3]
            if pin_layer in (first, second) and outlines:
                try:
                    ends = ((first, float(fields[1]), float(fields[2])), (second, float(fields[4]), float(fields[5])))
                    amperes = abs(float(fields[6]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
                for layer, x, y in ends:
                    if layer != pin_layer or outline_of(x, y) is None:
                        continue
                    if first != second:
                        via_nodes.add((x, y))
                    else:
                        plain[(x, y)] = plain.get((x, y), 0.0) + amperes
            if pads and (first in source_layers or second in source_layers):
                x0, y0, x1, y1 = (float(value) for value in (fields[1], fields[2], fields[4], fields[5]))
                inside = (in_source(first, x0, y0), in_source(second, x1, y1))
                if inside[0] != inside[1]:
                    x, y = (x0, y0) if inside[0] else (x1, y1)
                    nearest = min(range(len(pads)), key=lambda index: abs(pads[index][0] - x) + abs(pads[index][1] - y))
                    bump_current[nearest] += abs(float(fields[6]))
    entries = [(x, y, amperes, outline_of(x, y)) for (x, y), amperes in plain.items() if (x, y) not in via_nodes]
    return entries, bump_current


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Picture of the static IR drop of one rail at a multiple of the power")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output of the level")
    parser.add_argument("--net", required=True)
    parser.add_argument("--nominal", type=float, required=True, help="ideal voltage of the net, V")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V, for the percentage")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple of the picture")
    parser.add_argument("--limit", type=float, required=True, help="the level's share of the drop, % at that power")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros and hardened blocks")
    parser.add_argument("--block", help="hardened block whose supply pins are marked")
    parser.add_argument("--pin-layer", default="M6", help="layer of the block's supply pins")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    parser.add_argument("--bin", type=float, default=2.0, help="side of one map square, um")
    parser.add_argument("--pixels", type=int, default=620, help="width of the map, pixels")
    parser.add_argument("--run", required=True, help="run name written into the picture")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    data = read_voltages(args.signoff / "ir" / f"{args.net}.voltage.csv")
    try:
        script = read_script(args.signoff / "ir" / f"{args.net}.tcl")
    except Unreadable as error:
        fail(str(error))
    die, components = read_components(args.signoff / "layout" / "final.def")
    masters = read_lef(args.lef)
    try:
        dbu = read_dbu(args.signoff / "layout" / "final.def")
    except Unreadable as error:
        fail(str(error))

    # Drops in mV at the picture's power; static drop is linear in current
    with open(args.signoff / "ir" / f"{args.net}.voltage.csv") as text:
        names = [line.split(",", 1)[0] for line in text][1:]
    drops = np.abs(data[:, 2] - args.nominal) * args.scale * 1e3
    limit = args.limit / 100 * args.supply * 1e3
    worst = int(np.argmax(drops))

    # Hardened blocks, macros and feed points
    blocks = [one for one in components if args.block and one["master"] == args.block]
    macros = [one for one in components if masters.get(one["master"], {}).get("class") == "BLOCK"
              and one["master"] != args.block]
    outlines = [place_box(one, masters[one["master"]]["size"], (0, 0, *masters[one["master"]]["size"]))
                for one in blocks]
    macro_boxes = [place_box(one, masters[one["master"]]["size"], (0, 0, *masters[one["master"]]["size"]))
                   for one in macros]
    terminals = {one["name"]: index for index, one in enumerate(blocks)}
    pins = []
    for one in blocks:
        for layer, *box in masters[args.block]["pins"].get(args.net, []):
            if layer == args.pin_layer:
                pins.append(place_box(one, masters[args.block]["size"], box))
    if blocks and not pins:
        fail(f"{args.block} has no {args.net} pin on {args.pin_layer}")
    sources = script["sources"] or []
    small = [source for source in sources if (source[3] - source[1]) < args.pad * dbu and
             (source[4] - source[2]) < args.pad * dbu]
    pads = bump_pads(small, dbu, args.pad) if small and len(small) == len(sources) else []
    entries, bump_current = [], []
    if blocks or pads:
        entries, bump_current = read_currents(args.signoff / "ir" / f"{args.net}.current.csv", outlines,
                                              args.pin_layer, small if pads else [], dbu, pads, args.pad)
    if blocks and not entries:
        fail(f"no node of the {args.block} pins on {args.pin_layer} draws current in the analysis")

    # Map squares, worst drop in each, with the blocks' own points left out
    keep = np.array([name not in terminals for name in names])
    points, field_drops = data[keep, :2], drops[keep]
    columns = int(np.ceil((die[2] - die[0]) / args.bin))
    rows = int(np.ceil((die[3] - die[1]) / args.bin))
    column = np.clip(((points[:, 0] - die[0]) / args.bin).astype(int), 0, columns - 1)
    row = np.clip(((die[3] - points[:, 1]) / args.bin).astype(int), 0, rows - 1)
    field = np.full((rows, columns), -1.0)
    np.maximum.at(field, (row, column), field_drops)

    # A square that holds no cell pin takes the worst of its neighbours,
    # so that narrow gaps between rows and columns of cells close
    padded = np.pad(field, 1, constant_values=-1.0)
    around = np.max([padded[1 + down:1 + down + rows, 1 + right:1 + right + columns]
                     for down in (-1, 0, 1) for right in (-1, 0, 1)], axis=0)
    field = np.where(field >= 0, field, around)

    scale = args.pixels / (die[2] - die[0])
    canvas = Canvas(die, scale, left=10, top=48, right=120, bottom=36 if (blocks or pads) else 12)
    pixel_rows = np.minimum((np.arange(canvas.plot_height) / scale / args.bin).astype(int), rows - 1)
    pixel_columns = np.minimum((np.arange(canvas.plot_width) / scale / args.bin).astype(int), columns - 1)
    squares = field[pixel_rows][:, pixel_columns]
    picture = np.where(squares[..., None] >= 0, colours(squares / limit), np.array(EMPTY))
    canvas.image[canvas.top:canvas.top + canvas.plot_height, canvas.left:canvas.left + canvas.plot_width] = picture

    canvas.frames(macro_boxes, EDGE, thickness=1.0, alpha=0.7)
    canvas.boxes(pins, PIN, alpha=0.35)
    canvas.frames(outlines, EDGE, thickness=1.5)
    for x, y, count in pads:
        canvas.frames([(x - args.pad / 2, y - args.pad / 2, x + args.pad / 2, y + args.pad / 2)], BUMP, thickness=1.5)
    for x, y, _, _ in entries:
        column_px, row_px = canvas.pixel(x, y)
        canvas.rectangle(int(column_px) - 1, int(row_px) - 1, 3, 3, PIN)
    worst_x, worst_y = canvas.pixel(data[worst, 0], data[worst, 1])
    canvas.rectangle(int(worst_x) - 6, int(worst_y), 13, 1, (255, 255, 255))
    canvas.rectangle(int(worst_x), int(worst_y) - 6, 1, 13, (255, 255, 255))
    canvas.frames([(data[worst, 0] - 4 / scale, data[worst, 1] - 4 / scale,
                    data[worst, 0] + 5 / scale, data[worst, 1] + 5 / scale)], (0, 0, 0), thickness=1.0)

    # Drop at each block's pins, from the block's own point of the analysis
    block_drops = {}
    for index, name in enumerate(names):
        if name in terminals:
            block_drops[name] = drops[index]
            x0, y0, x1, y1 = outlines[terminals[name]]
            column_px, row_px = canvas.pixel((x0 + x1) / 2, y1)
            canvas.text(name, column_px, row_px + 18, 11, TEXT, anchor="centre")
            canvas.text(f"{drops[index]:.2f} mV", column_px, row_px + 33, 11, TEXT, anchor="centre")

    # Titles
    design = Path(args.png).stem.split("_ir")[0]
    where = next((f"at the pins of {name}" for name in terminals if names[worst] == name),
                 f"at ({data[worst, 0]:.0f}, {data[worst, 1]:.0f}) um")
    canvas.text(f"{design} {args.net}, run {args.run}, {args.scale:g} x virus power", 10, 18, 13, TEXT)
    canvas.text(f"worst {drops[worst]:.2f} mV ({100 * drops[worst] / 1e3 / args.supply:.2f}% of {args.supply:.2f} V) "
                f"{where}", 10, 38, 12, TEXT)

    # Colour bar from 0 to the level's share
    left = canvas.left + canvas.plot_width + 14
    height = canvas.plot_height
    ramp = np.linspace(1.0, 0.0, height)[:, None].repeat(18, axis=1)
    canvas.image[canvas.top:canvas.top + height, left:left + 18] = colours(ramp)
    canvas.text(f"{limit:.1f} mV", left + 24, canvas.top + 10, 11, TEXT)
    canvas.text(f"({args.limit:g}%)", left + 24, canvas.top + 24, 11, TEXT)
    canvas.text("0", left + 24, canvas.top + height, 11, TEXT)
    mark = canvas.top + int(round(height * (1 - min(drops[worst] / limit, 1.0))))
    canvas.rectangle(left - 4, mark, 26, 2, (0, 0, 0))
    canvas.text(f"{drops[worst]:.2f}", left + 24, mark + 5, 11, TEXT)

    # Legend
    if blocks or pads:
        row_px = canvas.top + canvas.plot_height + 24
        column_px = 10
        if pads:
            canvas.rectangle(column_px, row_px - 11, 12, 12, (90, 90, 90))
            canvas.rectangle(column_px + 2, row_px - 9, 8, 8, BUMP)
            column_px += 18 + canvas.text(f"{args.net} bump pad ({len(pads)})", column_px + 18, row_px, 11, TEXT) + 18
        if blocks:
            canvas.rectangle(column_px, row_px - 6, 14, 3, PIN, alpha=0.5)
            column_px += 20 + canvas.text(f"slice {args.net} pins ({args.pin_layer})", column_px + 20, row_px,
                                          11, TEXT) + 18
            canvas.rectangle(column_px, row_px - 6, 3, 3, PIN)
            canvas.text("slice current drawn", column_px + 9, row_px, 11, TEXT)
    canvas.save(args.png)

    # Report
    print(f"{design} {args.net}: worst {drops[worst]:.3f} mV ({100 * drops[worst] / 1e3 / args.supply:.3f}% of "
          f"{args.supply} V) at {args.scale} times the analysed power, {names[worst]} at "
          f"({data[worst, 0]:.2f}, {data[worst, 1]:.2f}) um; share {args.limit}% ({limit:.2f} mV)")
    if len(field_drops) and blocks:
        cell = int(np.argmax(field_drops))
        print(f"{design} {args.net}: worst of the level's own cells {field_drops[cell]:.3f} mV at "
              f"({points[cell, 0]:.2f}, {points[cell, 1]:.2f}) um")
    for name, drop in block_drops.items():
        drawn = [amperes for _, _, amperes, index in entries if index == terminals[name]]
        print(f"{name} {args.net}: {drop:.3f} mV at its terminal; current drawn at {len(drawn)} nodes, "
              f"{1e3 * sum(drawn):.3f} mA in all, {1e3 * min(drawn):.3f} to {1e3 * max(drawn):.3f} mA a node, "
              f"at the analysed power")
    if pads:
        amperes = np.array(bump_current) * args.scale * 1e3
        print(f"{args.net} bumps: {len(pads)}, {amperes.sum():.2f} mA in all at {args.scale} times, "
              f"{amperes.min():.2f} to {amperes.max():.2f} mA a bump")
    print(f"picture {args.png} ({canvas.width} x {canvas.height})")


if __name__ == "__main__":
    main()
