#!/usr/bin/env python3
# ----------------------------------------------------------------------
# draw_floorplan.py    Floorplan picture of the routed top
# ----------------------------------------------------------------------

import argparse

import numpy as np

from bump_sources import read_def as read_special_nets
from layout_picture import PHYSICAL, Canvas, fail, place_box, read_components, read_lef

SLICE_FILL    = (214, 226, 240)
SLICE_EDGE    = (90, 110, 140)
SRAM          = (52, 96, 160)
REGISTER_FILE = (196, 60, 40)
LOGIC         = (232, 140, 30)
STRAP         = (150, 150, 150)
PIN           = (40, 40, 40)
CHANGED       = (200, 0, 120)
TEXT          = (20, 20, 20)


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of the routed top level")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--slice-def", required=True, help="final DEF of the slice")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice LEFs")
    parser.add_argument("--slice-master", default="miu_slice")
    parser.add_argument("--run", required=True, help="run name written into the picture")
    parser.add_argument("--strap-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--changes", help="change record whose 'cell NAME' lines give cells to mark")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    pins = []
    die, components = read_components(args.def_file, pins)
    _, slice_components = read_components(args.slice_def)
    _, wires = read_special_nets(args.def_file)

    def size(master):
        if master not in masters:
            fail(f"no LEF gives {master}")
        return masters[master]["size"]

    # Objects of the top
    slices = [one for one in components if one["master"] == args.slice_master]
    blocks = [one for one in components if masters.get(one["master"], {}).get("class") == "BLOCK"
              and one["master"] != args.slice_master]
    cells = [one for one in components if one not in slices and one not in blocks
             and not PHYSICAL.match(one["master"])]
    if not slices:
        fail(f"no {args.slice_master} in {args.def_file}")
    slice_size = size(args.slice_master)
    slice_boxes = [place_box(one, slice_size, (0, 0, *slice_size)) for one in slices]
    file_boxes = [place_box(one, size(one["master"]), (0, 0, *size(one["master"]))) for one in blocks]
    cell_boxes = [place_box(one, size(one["master"]), (0, 0, *size(one["master"]))) for one in cells]

    # Macros inside each slice, moved to each slice's place
    inner = [one for one in slice_components if masters.get(one["master"], {}).get("class") == "BLOCK"]
    sram_boxes = []
    for outer in slices:
        for macro in inner:
            x0, y0, x1, y1 = place_box(macro, size(macro["master"]), (0, 0, *size(macro["master"])))
            sram_boxes.append(place_box(outer, slice_size, (x0, y0, x1, y1)))

    straps = []
    for net_wires in wires.values():
        for layer, width, x0, y0, x1, y1 in net_wires:
            if layer in args.strap_layers and (x0 == x1 or y0 == y1):
                straps.append((min(x0, x1) - (width / 2 if x0 == x1 else 0), min(y0, y1) - (width / 2 if y0 == y1 else 0),
                               max(x0, x1) + (width / 2 if x0 == x1 else 0), max(y0, y1) + (width / 2 if y0 == y1 else 0)))

    # Picture
    scale = (args.width - 24) / (die[2] - die[0])
    canvas = Canvas(die, scale, left=12, top=34, right=12, bottom=90)
    canvas.boxes(straps, STRAP, alpha=0.12)
    canvas.boxes(slice_boxes, SLICE_FILL, alpha=0.85)
    canvas.frames(slice_boxes, SLICE_EDGE, thickness=1.2)

    # Top logic as cell density, each pixel averaged over about 3 um
    density = Canvas(die, scale, left=0, top=0, right=0, bottom=0, background=(0, 0, 0))
    density.boxes(cell_boxes, (255, 255, 255))
    share = density.image[..., 0] / 255.0
    radius = max(1, int(round(1.5 * scale)))
    padded = np.pad(share, radius, mode="edge")
    sums = padded.cumsum(0).cumsum(1)
    sums = np.pad(sums, ((1, 0), (1, 0)))
    span = 2 * radius + 1
    local = (sums[span:, span:] - sums[:-span, span:] - sums[span:, :-span] + sums[:-span, :-span]) / span ** 2
    canvas.blend(np.clip(local / 0.45, 0, 1), canvas.top, canvas.left, LOGIC, alpha=0.9)

    canvas.boxes(sram_boxes, SRAM)
    canvas.boxes(file_boxes, REGISTER_FILE)
    canvas.frames(file_boxes, (120, 30, 20), thickness=1.0)
    canvas.frames([die], (60, 60, 60), thickness=1.0)

    # Changed cells as marks of at least 5 pixels, so that one cell shows
    changed = []
    if args.changes:
        names = [line.split()[1] for line in open(args.changes) if line.startswith("cell ")]
        if not names:
            fail(f"no cell lines in {args.changes}")
        by_name = {one["name"].replace("\\", ""): one for one in cells}
        missing = [name for name in names if name not in by_name]
        if missing:
            fail(f"{len(missing)} changed cells are not in {args.def_file}, such as {missing[0]}")
        half = 2.5 / scale
        for name in names:
            x0, y0, x1, y1 = place_box(by_name[name], size(by_name[name]["master"]),
                                       (0, 0, *size(by_name[name]["master"])))
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            changed.append((x - half, y - half, x + half, y + half))
        canvas.boxes(changed, CHANGED)

    # Labels
    for index, box in enumerate(sorted(slice_boxes)):
        column, row = canvas.pixel((box[0] + box[2]) / 2, box[3])
        canvas.text(f"slice {index}", column, row + 16, 12, SLICE_EDGE, anchor="centre")
    canvas.text(f"jubbah_miu, run {args.run}: {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
                f"{len(slices)} slices, {len(sram_boxes) + len(file_boxes)} macros", 12, 22, 14, TEXT)

    # Pins as ticks on their edges
    middle = (die[1] + die[3]) / 2
    north = [x for _, x, y in pins if y > middle]
    south = [x for _, x, y in pins if y <= middle]
    for x, y, count, place in ((north, die[3], len(north), "north"), (south, die[1], len(south), "south")):
        for column in x:
            left, row = canvas.pixel(column, y)
            canvas.rectangle(int(left), int(row) - (4 if place == "north" else 0), 1, 4, PIN, alpha=0.5)
    if south:
        column, row = canvas.pixel((min(south) + max(south)) / 2, die[1])
        canvas.text("control and test pins", column, row + 20, 11, TEXT, anchor="centre")

    # Legend
    row = canvas.top + canvas.plot_height + 52
    column = 12
    entries = [(SLICE_FILL, 1.0, "slice"), (SRAM, 1.0, "SRAM 256x128"),
               (REGISTER_FILE, 1.0, "register file 128x64"), (LOGIC, 0.9, "top cell density"),
               (STRAP, 0.35, "M8, M9 power straps")]
    for colour, alpha, words in entries:
        canvas.rectangle(column, row - 11, 14, 12, colour, alpha)
        column += 20 + canvas.text(words, column + 20, row, 12, TEXT) + 18

    # Scale bar of 50 um, and the pin ticks
    length = 50 * scale
    row += 24
    canvas.rectangle(12, row - 4, length, 3, TEXT)
    column = 12 + length + 8 + canvas.text("50 um", 12 + length + 8, row, 12, TEXT) + 30
    for offset in range(0, 14, 3):
        canvas.rectangle(column + offset, row - 11, 1, 12, PIN, alpha=0.5)
    column += 20 + canvas.text(f"pins: {len(north):,} north (cluster channels), {len(south)} south",
                               column + 20, row, 12, TEXT) + 30
    if changed:
        canvas.rectangle(column, row - 11, 14, 12, CHANGED)
        canvas.text(f"{len(changed)} ECO cells", column + 20, row, 12, TEXT)
    canvas.save(args.png)
    print(f"floorplan picture: {len(slices)} slices, {len(sram_boxes)} SRAMs, {len(file_boxes)} register files, "
          f"{len(cells)} top cells, {len(straps)} strap pieces; {args.png} ({canvas.width} x {canvas.height})")


if __name__ == "__main__":
    main()
