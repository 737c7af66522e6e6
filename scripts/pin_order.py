#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_order.py    Held pin order of the top: check and table
# ----------------------------------------------------------------------

import argparse
import hashlib
import importlib.util
import re
import sys
import textwrap
from pathlib import Path

# The floorplan gives the pins of each edge the two layers in turn,
# starting with M5 at the west end.
LAYERS = ("M5", "M7")

ORIENTS = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 0, "FW": 1, "FS": 2, "FE": 3}


def fail(message):
    print(f"PIN ORDER FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Reading the DEF
# ----------------------------------------------------------------------

def read_def(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]

    pins = {}
    entries = [entry for entry in re.split(r"^\s*- ", section.group(2), flags=re.M) if entry.strip()]
    if len(entries) != int(section.group(1)):
        fail(f"{path}: PINS declares {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        head = re.match(r"(\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+)(?: \+ USE (\w+))?", entry)
        if not head:
            fail(f"{path}: unparsed pin {entry.split(chr(10))[0]}")
        name = head.group(1).replace("\\", "")
        if head.group(3) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(layers) != 1 or len(places) != 1:
            fail(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} places, one of each expected")
        layer, *rect = layers[0]
        x, y, orient = places[0]
        x0, y0, x1, y1 = (int(value) for value in rect)
        if orient not in ORIENTS:
            fail(f"{path}: pin {name} has orientation {orient}")
        for _ in range(ORIENTS[orient]):
            x0, y0, x1, y1 = -y1, x0, -y0, x1
        if orient.startswith("F"):
            x0, x1 = -x1, -x0
        box = (int(x) + x0, int(y) + y0, int(x) + x1, int(y) + y1)
        centre = (box[0] + box[2]) / 2 - die[0]
        pins[name] = {"direction": head.group(2), "layer": layer, "x": centre / scale, "edge": edge(box, die),
                      "box": box}
    return pins, [value / scale for value in die]


def edge(box, die):
    touched = [side for side, hit in (("north", box[3] == die[3]), ("south", box[1] == die[1]),
                                      ("west", box[0] == die[0]), ("east", box[2] == die[2])) if hit]
    return touched[0] if len(touched) == 1 else "none"


# ----------------------------------------------------------------------
# Held order
# ----------------------------------------------------------------------

def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def held_order(pins, order_file, floorplan, slices):
    north = [line.split("#")[0].strip() for line in Path(order_file).read_text().splitlines()]
    north = [name for name in north if name]

    # The south group comes from the floorplan script itself, fed with
    # the ports as the DEF gives them, bus bits from low to high.
    spec = importlib.util.spec_from_file_location("floorplan", floorplan)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    buses = {}
    for name in sorted(pins, key=natural_key):
        buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
    ports = [{"name": base, "bits": bits} for base, bits in buses.items()]
    try:
        south = module.south_order(ports, slices)
    except KeyError as error:
        fail(f"the DEF lacks the port {error} of the south group")
    return north, south


def check(pins, north, south):
    faults = []
    held = set(north) | set(south)
    extra = sorted(set(pins) - held, key=natural_key)
    missing = sorted(held - set(pins), key=natural_key)
    if extra:
        faults.append(f"{len(extra)} pins outside the held order, such as {extra[0]}")
    if missing:
        faults.append(f"{len(missing)} held pins missing, such as {missing[0]}")

    for side, wanted in (("north", north), ("south", south)):
        found = sorted((pin["x"], name) for name, pin in pins.items() if pin["edge"] == side)
        names = [name for _, name in found]
        xs = [x for x, _ in found]
        if len(set(xs)) != len(xs):
            faults.append(f"{side} edge: two pins share an x")
        if names != wanted:
            first = next((index for index, (a, b) in enumerate(zip(names, wanted)) if a != b), min(len(names), len(wanted)))
            faults.append(f"{side} edge: {len(names)} pins, {len(wanted)} held; first difference at position "
                          f"{first + 1}: {names[first] if first < len(names) else 'none'} where "
                          f"{wanted[first] if first < len(wanted) else 'none'} is held")
        for index, name in enumerate(wanted):
            if name in pins:
                pin = pins[name]
                if pin["edge"] != side:
                    faults.append(f"{name} on the {pin['edge']} edge, held on the {side}")
                elif pin["layer"] != LAYERS[index % len(LAYERS)]:
                    faults.append(f"{name} on {pin['layer']}, held on {LAYERS[index % len(LAYERS)]}")
    return faults


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_doc(path, pins, north, south, die, source):
    def rows(names):
        return [[index + 1, f"``{name}``", pins[name]["direction"].lower(), pins[name]["layer"],
                 f"{pins[name]['x']:.3f}"] for index, name in enumerate(names)]

    headings = ["Order", "Pin", "Dir", "Layer", "x (um)"]
    width, height = die[2] - die[0], die[3] - die[1]
    lines = [
        f".. Generated by scripts/pin_order.py from {source}.",
        "",
        "====================",
        "Jubbah-MIU Pin Order",
        "====================",
        "",
        *textwrap.wrap(f"The top, ``jubbah_miu``, has {len(north) + len(south):,} signal pins on two edges of its "
        f"{width:.3f} x {height:.3f} um outline. The cluster channels take the north edge in the cluster's pin "
        "order, which is held in ``flow/jubbah_miu/north_pin_order.txt`` and checked against the placed and the "
        "final layout. The control, AXI4-Lite, JTAG and scan pins form one group on the south edge at the mouth "
        "of the central channel. Along each edge the pins alternate between M5 and M7, starting with M5 at the "
        "west end. The x of a pin is its centre in um from the west edge of the outline.", 79),
        "",
        "1 North Edge",
        "============",
        "",
        *textwrap.wrap(f"The north edge holds {len(north):,} pins, listed from west to east in the following "
                       "table.", 79),
        "",
    ]
    lines += table(rows(north), headings)
    lines += [
        "",
        "2 South Edge",
        "============",
        "",
        *textwrap.wrap(f"The south edge holds {len(south)} pins, listed from west to east in the following "
                       "table.", 79),
        "",
    ]
    lines += table(rows(south), headings)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check a DEF against the held pin order, or write its table")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--order", required=True, help="north pin order, one bit a line")
    parser.add_argument("--floorplan", required=True, help="floorplan script that gives the south group")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--doc", help="write the pin table to this file")
    args = parser.parse_args()

    pins, die = read_def(args.def_file)
    north, south = held_order(pins, args.order, args.floorplan, args.slices)
    faults = check(pins, north, south)
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail(f"{args.def_file}: {len(faults)} faults")
    if args.doc:
        digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
        write_doc(args.doc, pins, north, south, die, f"the final DEF of jubbah_miu (sha256 {digest[:16]})")
    print(f"PIN ORDER PASS: {args.def_file}: {len(north)} north and {len(south)} south pins in the held order, "
          f"edges and layers")


if __name__ == "__main__":
    main()
