#!/usr/bin/env python3
# ----------------------------------------------------------------------
# draw_spares.py    Spare cell clusters over one level
# ----------------------------------------------------------------------

import argparse
import re
from pathlib import Path

import klayout.db as kdb
import numpy as np

from layout_picture import PHYSICAL, Canvas, fail, place_box, read_components, read_lef

SLICE_FILL    = (214, 226, 240)
SLICE_EDGE    = (90, 110, 140)
SRAM          = (52, 96, 160)
REGISTER_FILE = (196, 60, 40)
LOGIC         = (232, 140, 30)
SPARE         = (0, 150, 70)
TIE           = (120, 40, 170)
DISTANCE      = (0, 110, 60)
LABEL         = (0, 70, 35)
TEXT          = (20, 20, 20)

SPARE_NAME = re.compile(r"^spare_c\d+")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_design(path):
    with open(path) as text:
        for number, line in enumerate(text):
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) > 1:
                return words[1]
            if number > 200:
                break
    fail(f"{path}: no DESIGN line")


def read_table(path, columns):
    # Rows of a tab-separated file with '#' header lines
    if not Path(path).is_file():
        fail(f"missing {path}")
    rows = []
    headers = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            headers.append(line)
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < columns:
            fail(f"{path}: short line {line[:80]!r}")
        rows.append(fields)
    return headers, rows


def read_spares(path):
    _, rows = read_table(path, 6)
    spares = []
    for name, master, cluster, _, _, role in (row[:6] for row in rows):
        if not SPARE_NAME.match(name):
            fail(f"{path}: {name} is not a spare name")
        spares.append({"name": name, "master": master, "cluster": int(cluster),
                       "tie": role in ("tiehi", "tielo")})
    return spares


def read_plan(path):
    headers, rows = read_table(path, 3)
    centres = {int(row[0]): (float(row[1]), float(row[2])) for row in rows}
    distance = None
    for line in headers:
        found = re.search(r"\bdistance_um\s+([\d.]+)", line)
        if found:
            distance = float(found.group(1))
    if not centres:
        fail(f"{path}: no clusters")
    return centres, distance


# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------

def density_shade(canvas, die, scale, boxes):
    # Cell density, each pixel averaged over about 3 um
    density = Canvas(die, scale, left=0, top=0, right=0, bottom=0, background=(0, 0, 0))
    density.boxes(boxes, (255, 255, 255))
    share = density.image[..., 0] / 255.0
    radius = max(1, int(round(1.5 * scale)))
    padded = np.pad(share, radius, mode="edge")
    sums = padded.cumsum(0).cumsum(1)
    sums = np.pad(sums, ((1, 0), (1, 0)))
    span = 2 * radius + 1
    local = (sums[span:, span:] - sums[:-span, span:] - sums[span:, :-span] + sums[:-span, :-span]) / span ** 2
    canvas.blend(np.clip(local / 0.45, 0, 1), canvas.top, canvas.left, LOGIC, alpha=0.9)


def diamonds(canvas, die, centres, distance, thickness=1.0):
    # Manhattan rings of the coverage distance, clipped to the die
    inset = thickness * 2 ** 0.5 / canvas.scale

    def diamond(x, y, radius):
        return kdb.Region(kdb.Polygon([kdb.Point(int((x + dx) * 1000), int((y + dy) * 1000))
                                       for dx, dy in ((radius, 0), (0, radius), (-radius, 0), (0, -radius))]))

    region = kdb.Region()
    for x, y in centres:
        region += diamond(x, y, distance) - diamond(x, y, distance - inset)
    inside = kdb.Region(kdb.Box(*(int(value * 1000) for value in die)))
    canvas.region(region.merged() & inside, DISTANCE, alpha=0.3)


def text_width(words, height):
    generator = kdb.TextGenerator.default_generator()
    step = max(1, int(round(generator.height() / height)))
    return generator.text(words, 0.001, 1.0).bbox().width() // step + 3


def label(canvas, words, column, row, height, taken, colour=LABEL):
    # Number on a pale patch beside its point, moved round the point
    # until it clears the labels already drawn
    width = text_width(words, height)
    places = [(6, -5), (6, height + 6), (-width - 6, -5), (-width - 6, height + 6),
              (-width / 2, -10), (-width / 2, height + 11)]
    for offset, place in enumerate(places):
        left = min(max(column + place[0], canvas.left + 2), canvas.left + canvas.plot_width - width - 2)
        base = min(max(row + place[1], canvas.top + height + 2), canvas.top + canvas.plot_height - 3)
        box = (left - 1, base - height - 1, left + width + 1, base + 2)
        if all(box[2] <= other[0] or box[0] >= other[2] or box[3] <= other[1] or box[1] >= other[3]
               for other in taken) or offset == len(places) - 1:
            break
    taken.append(box)
    canvas.rectangle(box[0], box[1], box[2] - box[0], box[3] - box[1], (255, 255, 255), alpha=0.75)
    canvas.text(words, left, base, height, colour)


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters drawn over one level")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with the spares")
    parser.add_argument("--spares", required=True, help="spare list of the stage")
    parser.add_argument("--plan", required=True, help="cluster plan with the centres")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice LEFs")
    parser.add_argument("--slice-master", default="miu_slice")
    parser.add_argument("--run", required=True, help="run name written into the picture")
    parser.add_argument("--distance", type=float, help="coverage distance in um, else the plan's")
    parser.add_argument("--bar", type=float, default=50.0, help="scale bar length in um")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.spares, args.plan):
        if not Path(path).is_file():
            fail(f"missing {path}")
    spares = read_spares(args.spares)
    if not spares:
        fail(f"no spares in {args.spares}")
    centres, distance = read_plan(args.plan)
    distance = args.distance or distance
    masters = read_lef(args.lef)
    design = read_design(args.def_file)
    die, components = read_components(args.def_file)

    def size(master):
        if master not in masters:
            fail(f"no LEF gives {master}")
        return masters[master]["size"]

    def outline(component):
        return place_box(component, size(component["master"]), (0, 0, *size(component["master"])))

    # Objects of the level
    by_name = {one["name"].replace("\\", ""): one for one in components}
    missing = [one["name"] for one in spares if one["name"] not in by_name]
    if missing:
        fail(f"{len(missing)} listed spares are not in {args.def_file}, such as {missing[0]}")
    strays = sorted({one["cluster"] for one in spares} - set(centres))
    if strays:
        fail(f"cluster {strays[0]} of {args.spares} is not in {args.plan}")
    slices = [one for one in components if one["master"] == args.slice_master]
    blocks = [one for one in components if masters.get(one["master"], {}).get("class") == "BLOCK"
              and one["master"] != args.slice_master]
    cells = [one for one in components if one not in slices and one not in blocks
             and not PHYSICAL.match(one["master"]) and not SPARE_NAME.match(one["name"])]
    slice_boxes = [outline(one) for one in slices]
    macro_boxes = {}
    for one in blocks:
        macro_boxes.setdefault(one["master"], []).append(outline(one))

    # Picture
    scale = (args.width - 24) / (die[2] - die[0])
    canvas = Canvas(die, scale, left=12, top=34, right=12, bottom=120)
    canvas.boxes(slice_boxes, SLICE_FILL, alpha=0.85)
    canvas.frames(slice_boxes, SLICE_EDGE, thickness=1.2)
    density_shade(canvas, die, scale, [outline(one) for one in cells])
    for master, boxes in sorted(macro_boxes.items()):
        colour = SRAM if "ram" in master else REGISTER_FILE
        canvas.boxes(boxes, colour)
        canvas.frames(boxes, tuple(value * 0.6 for value in colour), thickness=1.0)
    if distance:
        diamonds(canvas, die, centres.values(), distance)
    canvas.frames([die], (60, 60, 60), thickness=1.0)

    # Spares as marks of at least 4 pixels, ties drawn last
    half = 2.0 / scale
    marks = {False: [], True: []}
    for one in spares:
        x0, y0, x1, y1 = outline(by_name[one["name"]])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        marks[one["tie"]].append((min(x0, x - half), min(y0, y - half), max(x1, x + half), max(y1, y + half)))
    canvas.boxes(marks[False], SPARE)
    canvas.boxes(marks[True], TIE)

    # Labels
    for index, box in enumerate(sorted(slice_boxes)):
        column, row = canvas.pixel((box[0] + box[2]) / 2, box[3])
        canvas.text(f"slice {index}", column, row + 16, 12, SLICE_EDGE, anchor="centre")
    used = sorted({one["cluster"] for one in spares})
    taken = []
    for cluster in used:
        label(canvas, str(cluster), *canvas.pixel(*centres[cluster]), 9, taken)
    count = len(marks[False])
    ties = len(marks[True])
    title = (f"{design}, run {args.run}: {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
             f"{len(used)} clusters, {count} spares")
    height = 14
    while height > 10 and text_width(title, height) > canvas.width - 24:
        height -= 1
    canvas.text(title, 12, 22, height, TEXT)

    # Legend, wrapped to the picture's width
    entries = []
    if slice_boxes:
        entries.append((SLICE_FILL, 1.0, "slice"))
    for master in sorted(macro_boxes):
        shape = re.search(r"\d+x\d+", master)
        words = ("SRAM " if "ram" in master else "register file ") + (shape.group(0) if shape else master)
        entries.append((SRAM if "ram" in master else REGISTER_FILE, 1.0, words))
    entries += [(LOGIC, 0.9, "cell density"), (SPARE, 1.0, f"{count} spare cells"), (TIE, 1.0, f"{ties} tie cells")]
    if distance:
        entries.append((DISTANCE, 0.3, f"{distance:g} um reach"))
    row = canvas.top + canvas.plot_height + 28
    column = 12
    for colour, alpha, words in entries:
        width = 20 + text_width(words, 12) + 16
        if column + width > canvas.width - 12:
            row += 22
            column = 12
        canvas.rectangle(column, row - 11, 14, 12, colour, alpha)
        canvas.text(words, column + 20, row, 12, TEXT)
        column += width

    # Scale bar
    length = args.bar * scale
    row += 24
    canvas.rectangle(12, row - 4, length, 3, TEXT)
    canvas.text(f"{args.bar:g} um", 12 + length + 8, row, 12, TEXT)
    canvas.height = row + 12
    canvas.image = canvas.image[:canvas.height]
    canvas.save(args.png)
    print(f"spare picture: {design}, {len(used)} clusters, {count} spares, {ties} ties, {len(cells)} cells, "
          f"{sum(len(boxes) for boxes in macro_boxes.values())} macros, {len(slices)} slices; "
          f"{args.png} ({canvas.width} x {canvas.height})")


if __name__ == "__main__":
    main()
