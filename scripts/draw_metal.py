#!/usr/bin/env python3
# ----------------------------------------------------------------------
# draw_metal.py    Used spares and changed wiring of a metal-only change
# ----------------------------------------------------------------------

import argparse
import re
from collections import Counter
from pathlib import Path

from check_spares import CONNECTION, ParseError, plain, read_changes
from draw_spares import (LOGIC, REGISTER_FILE, SLICE_EDGE, SLICE_FILL, SPARE, SRAM, TEXT, TIE, density_shade,
                         label, read_design, read_spares, text_width)
from layout_picture import PHYSICAL, Canvas, fail, place_box, read_components, read_lef

CELL        = (222, 222, 222)
CELL_EDGE   = (170, 170, 170)
CONNECTED   = (150, 150, 150)
USED        = (205, 30, 30)
USED_EDGE   = (110, 0, 0)
PART_USED   = (235, 150, 0)
VIA         = (30, 30, 30)
WINDOW      = (20, 20, 20)
NEIGHBOUR   = (150, 170, 200)

STATE_COLOUR = {"free": SPARE, "part": PART_USED, "used": USED}
SPARE_INDEX  = re.compile(r"^spare_c\d+_(\d+)_")

# Routing layers, lower layers drawn first and thinner
LAYERS = {
    "M1": ((120, 120, 120), 1.5),
    "M2": ((40, 90, 220), 1.5),
    "M3": ((0, 160, 150), 2.0),
    "M4": ((200, 0, 160), 2.5),
    "M5": ((120, 120, 0), 2.5),
    "M6": ((110, 70, 30), 3.0),
    "M7": ((0, 90, 120), 3.0),
}
ROUTE_WORDS = {"TAPER", "VIRTUAL"}
ROUTE_OPTIONS = {"TAPERRULE", "STYLE", "MASK"}


# ----------------------------------------------------------------------
# Wiring of named nets
# ----------------------------------------------------------------------

def read_wiring(path, names):
    # Wires, vias and patches of the named nets from the NETS section,
    # in um; names compared without escapes
    wanted = {plain(name): name for name in names}
    units = None
    wiring = {}
    net = None
    inside = False
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.startswith("    - "):
                name = line.split()[1]
                net = wanted.get(plain(name))
                if net is not None:
                    wiring[net] = {"wires": [], "vias": [], "patches": [], "cells": set(), "routed": False}
                    connections(wiring[net], line.split(None, 2)[2] if len(line.split()) > 2 else "")
                    route_text(wiring[net], line, units)
            elif inside and net is not None:
                connections(wiring[net], line)
                route_text(wiring[net], line, units)
    missing = sorted(set(names) - set(wiring))
    if missing:
        fail(f"{len(missing)} changed nets are not in {path}, such as {missing[0]}")
    return wiring


def connections(shapes, text):
    if shapes["routed"]:
        return
    if "+" in text:
        shapes["routed"] = True
        text = text.split("+", 1)[0]
    shapes["cells"] |= {plain(instance) for instance, _ in CONNECTION.findall(text) if instance != "PIN"}


def route_text(shapes, line, units):
    # One line of a net statement. Each ROUTED or NEW element starts a
    # path on its layer, '*' repeats the previous coordinate, and a RECT
    # patch is given from the previous point.
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", line)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not tokens or tokens[0] == "+":
            continue
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("(", "RECT"):
                patch = token == "RECT"
                opening = index + 1 if patch else index
                if opening >= len(tokens) or tokens[opening] != "(" or ")" not in tokens[opening:]:
                    raise ParseError(f"unparsed routing: {part.strip()[:80]}")
                close = tokens.index(")", opening)
                values = tokens[opening + 1:close]
                index = close + 1
                if patch:
                    if point is None or len(values) != 4:
                        raise ParseError(f"unparsed patch: {part.strip()[:80]}")
                    dx0, dy0, dx1, dy1 = (float(value) / units for value in values)
                    shapes["patches"].append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                    continue
                if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                    raise ParseError(f"unparsed point: {part.strip()[:80]}")
                x = point[0] if values[0] == "*" else float(values[0]) / units
                y = point[1] if values[1] == "*" else float(values[1]) / units
                if point is not None:
                    shapes["wires"].append((layer, point[0], point[1], x, y))
                point = (x, y)
            elif token in ROUTE_WORDS:
                index += 1
            elif token in ROUTE_OPTIONS:
                index += 2
            elif token == "+":
                break
            elif point is not None:
                shapes["vias"].append((token, point[0], point[1]))
                index += 1
            else:
                raise ParseError(f"unparsed routing: {part.strip()[:80]}")


# ----------------------------------------------------------------------
# Windows of the change
# ----------------------------------------------------------------------

def groups_of(boxes, reach):
    # Used spares within reach of each other share a panel
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]
    group = list(range(len(boxes)))
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            near = abs(centres[first][0] - centres[second][0]) + abs(centres[first][1] - centres[second][1]) <= reach
            if near and group[first] != group[second]:
                old = group[second]
                group = [group[first] if value == old else value for value in group]
    members = {}
    for index, value in enumerate(group):
        members.setdefault(value, []).append(boxes[index])
    return sorted(members.values(), key=lambda one: min(box[0] for box in one))


def extent(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def into_die(window, die):
    # Shifted into the die before it is cut to it
    window = list(window)
    for low, high in ((0, 2), (1, 3)):
        if window[low] < die[low]:
            window[high] += die[low] - window[low]
            window[low] = die[low]
        if window[high] > die[high]:
            window[low] -= window[high] - die[high]
            window[high] = die[high]
        window[low] = max(window[low], die[low])
    return window


def change_windows(used_boxes, wires, die, args):
    if args.window:
        return [list(args.window)]
    groups = groups_of(used_boxes, args.group)

    # One group: the spares and every wire of the changed nets
    if len(groups) == 1 or len(groups) > args.panels:
        x0, y0, x1, y1 = extent(used_boxes + wires)
        x0, y0, x1, y1 = x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin
        width, height = max(x1 - x0, args.least[0]), max(y1 - y0, args.least[1])
        height = max(height, width / args.flattest)
        width = max(width, height * args.flattest / 2)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        return [into_die((centre[0] - width / 2, centre[1] - height / 2, centre[0] + width / 2,
                          centre[1] + height / 2), die)]

    # Several groups: one size for every panel, so that they share a scale
    boxes = [extent(one) for one in groups]
    width = max(max(box[2] - box[0] for box in boxes) + 2 * args.margin, args.least[0])
    height = max(max(box[3] - box[1] for box in boxes) + 2 * args.margin, args.least[1])
    windows = []
    for box in boxes:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        windows.append(into_die((centre[0] - width / 2, centre[1] - height / 2, centre[0] + width / 2,
                                 centre[1] + height / 2), die))
    return windows


def overlaps(box, window):
    return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]


def nice_length(span):
    for length in (1, 2, 5, 10, 20, 25, 50, 100, 200):
        if length >= span / 8:
            return length
    return 500


# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------

def draw_wiring(canvas, wiring, scale_width=True, colour=None, alpha=1.0):
    # Each layer in its colour, or every layer thin in one colour
    layers = Counter()
    for net in wiring.values():
        for layer, *_ in net["wires"] + net["patches"]:
            layers[layer] += 1
    unknown = sorted(set(layers) - set(LAYERS))
    if unknown:
        fail(f"no colour for routing layer {unknown[0]}")
    for layer, (layer_colour, pixels) in LAYERS.items():
        half = (pixels if scale_width and colour is None else 1.0) / 2 / canvas.scale
        boxes = []
        for net in wiring.values():
            for wire_layer, x0, y0, x1, y1 in net["wires"]:
                if wire_layer == layer:
                    boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            for patch_layer, x0, y0, x1, y1 in net["patches"]:
                if patch_layer == layer:
                    boxes.append((x0, y0, x1, y1))
        if boxes:
            canvas.boxes(boxes, colour or layer_colour, alpha)
    vias = [via for net in wiring.values() for via in net["vias"]]
    if scale_width and colour is None and vias:
        half = 1.0 / canvas.scale
        canvas.boxes([(x - half, y - half, x + half, y + half) for _, x, y in vias], VIA, alpha=0.7)
    return [layer for layer in LAYERS if layers[layer]], len(vias)


class Scene:
    def __init__(self):
        self.slices = []
        self.blocks = []
        self.cells = []
        self.connected = []
        self.free = []
        self.ties = []
        self.used = {}
        self.clusters = {}
        self.state = {}
        self.wiring = {}
        self.neighbours = {}

    def panel(self, window, scale):
        canvas = Canvas(window, scale, left=0, top=0, right=0, bottom=0)
        for boxes, colour, alpha in ((self.slices, SLICE_FILL, 0.85), (self.cells, CELL, 1.0)):
            canvas.boxes([box for box in boxes if overlaps(box, window)], colour, alpha)
        canvas.frames([box for box in self.slices if overlaps(box, window)], SLICE_EDGE, thickness=1.2)
        for box, colour in self.blocks:
            if overlaps(box, window):
                canvas.boxes([box], colour)
        canvas.frames([box for box in self.cells if overlaps(box, window)], CELL_EDGE, thickness=0.6)
        canvas.boxes([box for box in self.connected if overlaps(box, window)], CONNECTED)
        canvas.boxes([box for box in self.free if overlaps(box, window)], SPARE, alpha=0.55)
        canvas.boxes([box for box in self.ties if overlaps(box, window)], TIE, alpha=0.7)
        for cluster, box in self.clusters.items():
            if overlaps(box, window):
                grown = (box[0] - 0.3, box[1] - 0.3, box[2] + 0.3, box[3] + 0.3)
                canvas.frames([grown], STATE_COLOUR[self.state[cluster]], thickness=2.0)
        draw_wiring(canvas, self.neighbours, colour=NEIGHBOUR, alpha=0.6)
        layers, vias = draw_wiring(canvas, self.wiring)

        # Used spares over the wiring, as marks of at least 6 pixels
        half = 3.0 / scale
        marks = [(min(x0, (x0 + x1) / 2 - half), min(y0, (y0 + y1) / 2 - half),
                  max(x1, (x0 + x1) / 2 + half), max(y1, (y0 + y1) / 2 + half))
                 for x0, y0, x1, y1 in self.used.values()]
        canvas.boxes(marks, USED, alpha=0.85)
        canvas.frames(marks, USED_EDGE, thickness=1.5)

        # Labels
        taken = []
        for cluster, box in sorted(self.clusters.items()):
            if overlaps(box, window):
                column, row = canvas.pixel(box[0], box[3])
                label(canvas, f"cluster {cluster:02d}", column - 4, row - 14, 11, taken, TEXT)
        for name, box in sorted(self.used.items()):
            if overlaps(box, window):
                column, row = canvas.pixel((box[0] + box[2]) / 2, box[1])
                label(canvas, SPARE_INDEX.match(name).group(1), column, row, 10, taken, USED_EDGE)
        canvas.frames([window], (60, 60, 60), thickness=1.0)
        return canvas, layers, vias



def main():
    parser = argparse.ArgumentParser(description="Used spares and changed wiring of a metal-only change")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF after the change")
    parser.add_argument("--changes", required=True, help="change report with spare, pin and net lines")
    parser.add_argument("--spares", required=True, help="spare list of the base release")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice LEFs")
    parser.add_argument("--slice-master", default="miu_slice")
    parser.add_argument("--run", required=True, help="run name written into the picture")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="one zoomed window in um, else one for each group of used spares")
    parser.add_argument("--group", type=float, default=30.0, help="used spares this near (um) share a window")
    parser.add_argument("--panels", type=int, default=3, help="most zoomed windows, else one over the change")
    parser.add_argument("--margin", type=float, default=6.0, help="margin round the change in um")
    parser.add_argument("--least", type=float, nargs=2, default=(20.0, 10.0), help="smallest window in um")
    parser.add_argument("--flattest", type=float, default=5.0, help="widest ratio of a single window")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--overview", type=int, default=300, help="width of the whole-die panel in pixels")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.changes, args.spares):
        if not Path(path).is_file():
            fail(f"missing {path}")
    try:
        report = read_changes(args.changes)
    except ParseError as error:
        fail(str(error))
    if not report.spares:
        fail(f"no spare lines in {args.changes}")
    if not report.nets:
        fail(f"no net lines in {args.changes}")
    spares = read_spares(args.spares)
    masters = read_lef(args.lef)
    design = read_design(args.def_file)
    die, components = read_components(args.def_file)
    try:
        wiring = read_wiring(args.def_file, report.nets)
    except (ParseError, ValueError, IndexError) as error:
        fail(f"{args.def_file}: {error}")
    bare = sorted(net for net, shapes in wiring.items() if not shapes["wires"] and not shapes["vias"])
    if bare:
        fail(f"{len(bare)} changed nets have no wiring in {args.def_file}, such as {bare[0]}")

    def size(master):
        if master not in masters:
            fail(f"no LEF gives {master}")
        return masters[master]["size"]

    def outline(component):
        return place_box(component, size(component["master"]), (0, 0, *size(component["master"])))

    # Spares and the state of each cluster
    by_name = {plain(one["name"]): one for one in components}
    listed = {one["name"]: one for one in spares}
    for name, (master, cluster, number) in sorted(report.spares.items()):
        if name not in listed:
            fail(f"{args.changes} line {number}: {name} is not in {args.spares}")
        if listed[name]["tie"] or listed[name]["cluster"] != cluster:
            fail(f"{args.changes} line {number}: {name} is a tie or in another cluster in {args.spares}")
    missing = [one["name"] for one in spares if plain(one["name"]) not in by_name]
    if missing:
        fail(f"{len(missing)} listed spares are not in {args.def_file}, such as {missing[0]}")
    scene = Scene()
    scene.wiring = {net: shapes for net, shapes in wiring.items() if net not in report.neighbours}
    scene.neighbours = {net: shapes for net, shapes in wiring.items() if net in report.neighbours}
    wiring = scene.wiring
    used = set(report.spares)
    size_of = Counter(one["cluster"] for one in spares if not one["tie"])
    used_of = Counter(listed[name]["cluster"] for name in used)
    scene.state = {cluster: "used" if used_of[cluster] == count else "part" if used_of[cluster] else "free"
                   for cluster, count in size_of.items()}
    members = {}
    for one in spares:
        box = outline(by_name[plain(one["name"])])
        members.setdefault(one["cluster"], []).append(box)
        if one["name"] in used:
            scene.used[one["name"]] = box
        elif one["tie"]:
            scene.ties.append(box)
        else:
            scene.free.append(box)
    scene.clusters = {cluster: extent(boxes) for cluster, boxes in members.items()}

    # Cells of the level, and those on the changed nets
    spare_names = {plain(one["name"]) for one in spares}
    reached = set().union(*(shapes["cells"] for shapes in wiring.values()))
    cells = []
    for one in components:
        master = masters.get(one["master"], {})
        if one["master"] == args.slice_master:
            scene.slices.append(outline(one))
        elif master.get("class") == "BLOCK":
            scene.blocks.append((outline(one), SRAM if "ram" in one["master"] else REGISTER_FILE))
        elif not PHYSICAL.match(one["master"]) and plain(one["name"]) not in spare_names:
            cells.append(outline(one))
            (scene.connected if plain(one["name"]) in reached else scene.cells).append(cells[-1])

    # Zoomed panels side by side, one scale for all
    wires = [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
             for shapes in wiring.values() for _, x0, y0, x1, y1 in shapes["wires"]]
    windows = change_windows(list(scene.used.values()), wires, die, args)
    gap = 12
    panel_width = (args.width - 24 - gap * (len(windows) - 1)) / len(windows)
    scale = panel_width / max(window[2] - window[0] for window in windows)
    panels = [scene.panel(window, scale) for window in windows]
    layers = [layer for layer in LAYERS if any(layer in one[1] for one in panels)]
    via_count = sum(len(shapes["vias"]) for shapes in wiring.values())

    # Whole-die panel: density, clusters by state, wiring and windows
    overview_scale = args.overview / (die[2] - die[0])
    overview = Canvas(die, overview_scale, left=0, top=0, right=0, bottom=0)
    overview.boxes(scene.slices, SLICE_FILL, alpha=0.85)
    overview.frames(scene.slices, SLICE_EDGE, thickness=1.0)
    density_shade(overview, die, overview_scale, cells)
    for box, colour in scene.blocks:
        overview.boxes([box], colour)
    half = 2.5 / overview_scale
    for name, colour in STATE_COLOUR.items():
        marks = [((box[0] + box[2]) / 2 - half, (box[1] + box[3]) / 2 - half,
                  (box[0] + box[2]) / 2 + half, (box[1] + box[3]) / 2 + half)
                 for cluster, box in scene.clusters.items() if scene.state[cluster] == name]
        overview.boxes(marks, colour)
    draw_wiring(overview, wiring, scale_width=False)
    overview.frames(windows, WINDOW, thickness=1.5)
    overview.frames([die], (60, 60, 60), thickness=1.0)

    # Sheet in pixels
    panel_height = max(one[0].height for one in panels)
    sheet = Canvas((0, 0, args.width, panel_height + overview.height + 400 + 16 * len(used)), 1.0,
                   left=0, top=0, right=0, bottom=0)
    column = 12
    for canvas, _, _ in panels:
        sheet.image[34:34 + canvas.height, column:column + canvas.width] = canvas.image
        column += canvas.width + gap
    # Used spares of each cluster by their index, wrapped to the width
    row = 34 + panel_height + 18
    for cluster in sorted(cluster for cluster, name in scene.state.items() if name != "free"):
        words = [f"{SPARE_INDEX.match(name).group(1)} {listed[name]['master'].split('_ASAP7')[0]}"
                 for name in sorted(used) if listed[name]["cluster"] == cluster]
        line = f"cluster {cluster:02d} used:"
        for word in words:
            if text_width(f"{line} {word},", 11) > sheet.width - 24:
                sheet.text(line, 12, row, 11, USED_EDGE)
                row += 16
                line = "   "
            line += f" {word}" + ("," if word != words[-1] else "")
        sheet.text(line, 12, row, 11, USED_EDGE)
        row += 16
    top = row + 2
    sheet.image[top:top + overview.height, 12:12 + overview.width] = overview.image
    sheet.text("whole die", 12, top + overview.height + 16, 11, TEXT)

    # Title
    depleted = sorted(cluster for cluster, name in scene.state.items() if name != "free")
    title = (f"{design}, run {args.run}: metal-only change, {len(used)} spares used in "
             f"{len(depleted)} clusters, {len(wiring)} nets changed"
             + (f" and {len(scene.neighbours)} rerouted beside them" if scene.neighbours else ""))
    height = 14
    while height > 10 and text_width(title, height) > sheet.width - 24:
        height -= 1
    sheet.text(title, 12, 22, height, TEXT)

    # Legend beside the whole-die panel
    entries = [(USED, 1.0, f"{len(used)} used spares"), (SPARE, 0.55, "free spare"), (TIE, 0.7, "tie cell"),
               (CELL, 1.0, "logic cell"), (CONNECTED, 1.0, "cell on a changed net")]
    counts = Counter(scene.state.values())
    for name, words in (("free", "whole free"), ("part", "partly used"), ("used", "used")):
        if counts[name]:
            entries.append((STATE_COLOUR[name], 1.0, f"{counts[name]} {words} clusters"))
    entries += [(LAYERS[layer][0], 1.0, f"{layer} of the changed nets") for layer in layers]
    if scene.neighbours:
        entries.append((NEIGHBOUR, 1.0, f"{len(scene.neighbours)} nets rerouted beside them"))
    entries += [(VIA, 1.0, f"{via_count} vias"), (LOGIC, 0.9, "cell density (whole die)"),
                (WINDOW, 1.0, "zoomed windows (whole die)")]
    start = 12 + overview.width + 24
    row = top + 12
    column = start
    for colour, alpha, words in entries:
        width = 20 + text_width(words, 12) + 16
        if column + width > sheet.width - 12 and column > start:
            row += 22
            column = start
        sheet.rectangle(column, row - 11, 14, 12, colour, alpha)
        sheet.text(words, column + 20, row, 12, TEXT)
        column += width

    # Scale bar of the zoomed panels
    bar = nice_length(max(window[2] - window[0] for window in windows))
    row += 28
    sheet.rectangle(start, row - 4, bar * scale, 3, TEXT)
    sheet.text(f"{bar:g} um", start + bar * scale + 8, row, 12, TEXT)
    sheet.height = max(row + 12, top + overview.height + 24)
    sheet.image = sheet.image[:sheet.height]
    sheet.save(args.png)
    print(f"metal picture: {design}, {len(used)} used spares in clusters "
          f"{', '.join(f'{cluster:02d}' for cluster in depleted)}, {len(wiring)} nets changed, "
          f"{len(scene.neighbours)} beside them, "
          f"{sum(len(net['wires']) for net in wiring.values())} wires, {via_count} vias, windows "
          + "; ".join(" ".join(f"{value:.1f}" for value in window) for window in windows)
          + f" um; {args.png} ({sheet.width} x {sheet.height})")


if __name__ == "__main__":
    main()
