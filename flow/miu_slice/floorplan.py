#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan.py    Slice outline, macro and pin placement
# ----------------------------------------------------------------------

import argparse
import json
import math
import re
from pathlib import Path

MICRON = 1000


# ----------------------------------------------------------------------
# Reading the netlist and the views
# ----------------------------------------------------------------------

def read_lef_sizes(paths):
    masters = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "width": 0.0, "height": 0.0}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = words[1]
            elif name and words[:1] == ["SIZE"]:
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return masters


def read_netlist(path, masters):
    text = Path(path).read_text()
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for port in names.split(","):
            port = port.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{port}[{index}]" for index in range(low, high + 1)]
            else:
                bits = [port]
            ports.append({"name": port, "direction": direction, "bits": bits})
    instances = []
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        if master in masters:
            instances.append((master, name.lstrip("\\")))
    return ports, instances


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

def plan_outline(args, masters, instances):
    swaps = dict(pair.split(":") for pair in args.scan_swap)
    macros = [(master, name) for master, name in instances if masters[master]["class"] == "BLOCK"]
    cells = [(master, name) for master, name in instances if masters[master]["class"] != "BLOCK"]

    macro_area = sum(masters[m]["width"] * masters[m]["height"] for m, _ in macros)
    cell_area = 0.0
    for master, _ in cells:
        view = masters[swaps.get(master, master)]
        cell_area += view["width"] * view["height"]

    # Taps stand every tap distance in every other row, with an end cap
    # at each row end, so their area follows the outline.
    tap = masters[args.tap_cell]
    side = math.sqrt((macro_area + cell_area) / args.utilization)
    for _ in range(20):
        rows = side / args.row_height
        tap_area = rows * (2 + side / (2 * args.tap_distance)) * tap["width"] * tap["height"]
        side = math.sqrt((macro_area + cell_area + tap_area) / args.utilization)

    # The width is a whole number of sites, so both logic columns are
    # a whole number of manufacturing grid steps wide.
    if args.core_width:
        width = args.core_width
        height = args.core_height
    else:
        width = snap_up(side, 2 * args.site_width)
        height = snap_up(side * side / width, args.row_height)
    return {
        "macros": macros,
        "macro_area": macro_area,
        "cell_area": cell_area,
        "tap_area": tap_area,
        "core_width": width,
        "core_height": height,
        "utilization": (macro_area + cell_area + tap_area) / (width * height),
    }


# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

def plan_macros(args, masters, outline, core):
    x0, y0, x1, _ = core
    macros = sorted(outline["macros"], key=lambda item: natural_key(item[1]))
    if len(macros) % 4:
        raise SystemExit(f"floorplan: {len(macros)} macros; the slice plan places them in groups of four")
    widths = [masters[m]["width"] for m, _ in macros]

    # Two mirrored pairs along the south edge: the outer macros are flush
    # with the west and east core edges, the middle two stand back to
    # back, and each pair faces one logic column with its pin edge.
    column = round((x1 - x0 - sum(widths)) / 2, 3)
    if column < args.min_column:
        raise SystemExit(f"floorplan: logic column {column:.2f} um is under {args.min_column} um")
    lefts = [x0, x0 + widths[0] + column, x0 + widths[0] + column + widths[1], x1 - widths[3]]
    orients = ["MY", "R0", "MY", "R0"]
    placed = []
    for (master, name), left, orient in zip(macros, lefts, orients):
        placed.append({"name": name, "master": master, "x": round(left, 3), "y": round(y0, 3),
                       "orient": orient, "width": masters[master]["width"],
                       "height": masters[master]["height"]})
    columns = [(placed[0]["x"] + placed[0]["width"], placed[1]["x"]),
               (placed[2]["x"] + placed[2]["width"], placed[3]["x"])]
    return placed, columns


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

def strap_spans(args, core):
    x0, _, x1, _ = core
    spans = []
    left = x0 + args.strap_offset
    while left < x1:
        spans.append((left, left + 2 * args.strap_width + args.strap_spacing))
        left += args.strap_pitch
    return spans


def track_slots(layer, low, high, spans, clearance):
    offset, pitch = layer
    first = math.ceil((low - offset) / pitch)
    slots = []
    position = offset + first * pitch
    while position <= high:
        if all(position < left - clearance or position > right + clearance for left, right in spans):
            slots.append(round(position, 4))
        position += pitch
    return slots


def north_order(ports):
    # Bit i of both request ports and both return ports stands together,
    # since the local crossbar and the return multiplexer are sliced by
    # bit. Handshakes, tags, credits, MBIST, clock and reset go between
    # the two halves of the data bits.
    wide = [port for port in ports if len(port["bits"]) >= 64]
    narrow = [port for port in ports if len(port["bits"]) < 64]
    width = max(len(port["bits"]) for port in wide)
    interleaved = [port["bits"][index] for index in range(width) for port in wide if index < len(port["bits"])]
    half = len(interleaved) // 2
    clock = [bit for port in narrow if port["name"] == "clk" for bit in port["bits"]]
    others = [bit for port in narrow if port["name"] != "clk" for bit in port["bits"]]
    middle = others[:len(others) // 2] + clock + others[len(others) // 2:]
    return interleaved[:half] + middle + interleaved[half:]


def plan_pins(args, ports, core, die, columns):
    x0, _, x1, _ = core
    south_ports = [port for port in ports if re.match(args.south_pattern, port["name"])]
    north_ports = [port for port in ports if port not in south_ports]
    spans = strap_spans(args, core)
    pins = []

    # North edge: M5 tracks clear of the straps, every other track at
    # least, with M3 added where M5 runs short.
    order = north_order(north_ports)
    m5 = track_slots(args.m5_track, x0, x1, spans, args.strap_clearance)
    step = len(m5) // len(order)
    layers = ["M5"]
    if step < 2:
        step = 2
        layers = ["M5", "M3"]
    slots = m5[::step]
    if layers == ["M5", "M3"]:
        m3 = track_slots(args.m3_track, x0, x1, spans, args.strap_clearance)
        m3 = [slot for slot in m3 if all(abs(slot - other) > 0.05 for other in slots)]
        merged = sorted([(slot, "M5") for slot in slots] + [(slot, "M3") for slot in m3[::2]])
    else:
        merged = [(slot, "M5") for slot in slots]
    if len(merged) < len(order):
        raise SystemExit(f"floorplan: {len(order)} north pins but {len(merged)} tracks")
    start = (len(merged) - len(order)) // 2
    for bit, (x, layer) in zip(order, merged[start:start + len(order)]):
        pins.append({"name": bit, "edge": "north", "layer": layer, "x": x, "y": die[3]})

    # South edge: scan pins in the logic columns, each chain's pair in
    # the column nearest its half of the slice.
    buses = [port for port in south_ports if len(port["bits"]) > 1]
    singles = [bit for port in south_ports if len(port["bits"]) == 1 for bit in port["bits"]]
    chains = max(len(port["bits"]) for port in buses) if buses else 1
    groups = [[] for _ in columns]
    for index in range(chains):
        column = index * len(columns) // chains
        groups[column] += [port["bits"][index] for port in buses if index < len(port["bits"])]
    for index, bit in enumerate(singles):
        groups[index % len(columns)].append(bit)
    for (low, high), bits in zip(columns, groups):
        slots = track_slots(args.m5_track, low + 1, high - 1, spans, args.strap_clearance)
        middle = len(slots) // 2
        chosen = slots[max(0, middle - 2 * len(bits)):][::4][:len(bits)]
        for bit, x in zip(bits, chosen):
            pins.append({"name": bit, "edge": "south", "layer": "M5", "x": x, "y": die[1]})
    return pins


# ----------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------

def tcl_name(name):
    return "{" + name + "}"


def write_outputs(args, outline, core, die, macros, columns, pins):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    (folder / "floorplan.mk").write_text(
        f"export DIE_AREA  = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    lines = ["# Sub-bank macros, west to east"]
    for macro in macros:
        lines.append(f"place_macro -macro_name {tcl_name(macro['name'])} "
                     f"-location {{{macro['x']:.3f} {macro['y']:.3f}}} -orientation {macro['orient']}")
    (folder / "macro_placement.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Ports on the north and south edges"]
    for pin in pins:
        size = args.pin_width[pin["layer"]]
        lines.append(f"place_pin -pin_name {tcl_name(pin['name'])} -layer {pin['layer']} "
                     f"-location {{{pin['x']:.3f} {pin['y']:.3f}}} -pin_size {{{size:.3f} {args.pin_length:.3f}}} "
                     f"-force_to_die_boundary")
    (folder / "pin_placement.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "die": die, "core": core,
        "core_width_um": outline["core_width"], "core_height_um": outline["core_height"],
        "macro_area_um2": round(outline["macro_area"], 2),
        "cell_area_um2": round(outline["cell_area"], 2),
        "tap_area_um2": round(outline["tap_area"], 2),
        "utilization": round(outline["utilization"], 4),
        "macros": macros, "columns": columns,
        "north_pins": sum(pin["edge"] == "north" for pin in pins),
        "south_pins": sum(pin["edge"] == "south" for pin in pins),
    }
    (folder / "plan.json").write_text(json.dumps(summary, indent=2) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Slice floorplan from the synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--core-width", type=float, default=0.0)
    parser.add_argument("--core-height", type=float, default=0.0)
    parser.add_argument("--site-width", type=float, default=0.054)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--tap-cell", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--min-column", type=float, default=16.16)
    parser.add_argument("--scan-swap", nargs="*", default=[])
    parser.add_argument("--south-pattern", default=r"^(scan_|test_mode$)")
    parser.add_argument("--strap", nargs=4, type=float, default=[0.12, 0.072, 5.4, 0.3],
                        metavar=("WIDTH", "SPACING", "PITCH", "OFFSET"))
    args = parser.parse_args()
    args.strap_width, args.strap_spacing, args.strap_pitch, args.strap_offset = args.strap
    args.strap_clearance = 0.1
    args.m5_track = (0.012, 0.048)
    args.m3_track = (0.009, 0.036)
    args.pin_width = {"M5": 0.024, "M3": 0.018}
    args.pin_length = 0.48

    masters = read_lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist, masters)
    outline = plan_outline(args, masters, instances)
    margin = args.margin
    core = (margin, margin, round(margin + outline["core_width"], 3), round(margin + outline["core_height"], 3))
    die = (0.0, 0.0, round(core[2] + margin, 3), round(core[3] + margin, 3))
    macros, columns = plan_macros(args, masters, outline, core)
    pins = plan_pins(args, ports, core, die, columns)
    summary = write_outputs(args, outline, core, die, macros, columns, pins)
    print(f"floorplan: core {outline['core_width']:.3f} x {outline['core_height']:.3f} um, "
          f"utilization {100 * summary['utilization']:.1f}%, logic columns "
          f"{columns[0][1] - columns[0][0]:.3f} um, {summary['north_pins']} north and "
          f"{summary['south_pins']} south pins")


if __name__ == "__main__":
    main()
