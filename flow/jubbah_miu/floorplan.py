#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan.py    Top outline, slice, macro and pin placement
# ----------------------------------------------------------------------

import argparse
import json
import math
import re
from pathlib import Path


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


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"floorplan: module {top} is not in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for port in names.split(","):
            port = port.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{port}[{index}]" for index in range(low, high + 1)]
            else:
                bits = [port]
            ports.append({"name": port, "direction": direction, "bits": bits})
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M)
    return ports, [(master, name.lstrip("\\")) for master, name in instances]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

def plan_outline(args, masters):
    # Four slices and five channels across, half as tall as wide, unless
    # the outline is given
    if args.die:
        width, height = args.die
    else:
        slices = args.slices * masters[args.slice_master]["width"]
        width = math.ceil((slices + (args.slices + 1) * args.channel) * 10 - 1e-6) / 10
        height = width / 2
    margin = args.margin
    columns = math.floor((width - 2 * margin) / args.site_width + 1e-9)
    rows = math.floor((height - 2 * margin) / args.row_height + 1e-9)
    die = (0.0, 0.0, width, height)
    core = (margin, margin, round(margin + columns * args.site_width, 4), round(margin + rows * args.row_height, 4))
    return die, core


# ----------------------------------------------------------------------
# Power straps, as the grid script draws them
# ----------------------------------------------------------------------

def strap_spans(strap, low, high):
    # The offset places the first strap's centre line
    width, spacing, pitch, offset = strap
    spans = []
    left = low + offset - width / 2
    while left < high:
        spans.append((left, left + 2 * width + spacing))
        left += pitch
    return spans


def track_slots(track, low, high, spans, clearance):
    offset, pitch = track
    position = offset + math.ceil((low - offset) / pitch) * pitch
    slots = []
    while position <= high:
        if all(position < left - clearance or position > right + clearance for left, right in spans):
            slots.append(round(position, 4))
        position += pitch
    return slots


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

def spread(bits, low, high, slots, min_pitch, order_gap=0.1):
    # Bits take the layers in turn (M5, M7, M5, ...) at an even pitch
    # from low to high; each goes to the free track of its layer nearest
    # its place, never closer than min_pitch to the last pin on that layer
    # and always east of the pin before it.
    layers = list(slots)
    pitch = (high - low) / max(1, len(bits) - 1)
    placed = []
    last = {layer: -1e9 for layer in layers}
    cursor = {layer: 0 for layer in layers}
    previous = -1e9
    for index, bit in enumerate(bits):
        layer = layers[index % len(layers)]
        target = low + index * pitch
        free = slots[layer]
        at = cursor[layer]
        while at < len(free) and (free[at] < last[layer] + min_pitch[layer] or free[at] < target - pitch
                                  or free[at] < previous + order_gap):
            at += 1
        best = at
        while best + 1 < len(free) and abs(free[best + 1] - target) < abs(free[best] - target):
            best += 1
        if best >= len(free):
            return None
        placed.append((bit, layer, free[best]))
        previous = free[best]
        last[layer] = free[best]
        cursor[layer] = best + 1
    return placed


def south_order(ports, slices):
    bits = {port["name"]: port["bits"] for port in ports}

    def named(*names):
        return [bit for name in names for bit in bits[name]]

    def chains(owner):
        low = 4 + 4 * owner if owner is not None else 0
        return [f"scan_in[{low + index}]" for index in range(4)] + \
               [f"scan_out[{low + index}]" for index in range(4)]

    # Each slice's chains face its own quarter of the channel along the
    # south edge; the clock sits at the mouth of the central channel.
    half = slices // 2
    west = [bit for owner in range(half) for bit in chains(owner)]
    east = [bit for owner in range(half, slices) for bit in chains(owner)]
    axil_write = named("axil_awvalid", "axil_awready", "axil_awaddr", "axil_wvalid", "axil_wready",
                       "axil_wdata", "axil_wstrb", "axil_bvalid", "axil_bready", "axil_bresp")
    axil_read = named("axil_arvalid", "axil_arready", "axil_araddr", "axil_rvalid", "axil_rready",
                      "axil_rdata", "axil_rresp")
    tap = named("jtag_tck", "jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_trst_n")
    control = named("rst_core_n", "rst_axil_n", "aclk_en", "test_mode", "scan_en")
    return west + axil_write + tap + ["clk"] + control + chains(None) + axil_read + east


def plan_pins(args, ports, die, core, channel_centre):
    every = [bit for port in ports for bit in port["bits"]]
    north = [line.strip() for line in Path(args.pin_order).read_text().splitlines() if line.strip()]
    missing = sorted(set(north) - set(every))
    if missing:
        raise SystemExit(f"floorplan: the north pin order names {len(missing)} bits the netlist lacks, "
                         f"such as {missing[0]}")
    if len(set(north)) != len(north):
        raise SystemExit("floorplan: the north pin order names a bit twice")
    south = south_order(ports, args.slices)
    others = sorted(set(every) - set(north) - set(south), key=natural_key)
    if others:
        raise SystemExit(f"floorplan: {len(others)} ports have no edge, such as {others[0]}")

    pins = []
    clearance = args.strap_clearance
    m5_spans = strap_spans(args.m5_strap, core[0], core[2])
    m7_spans = strap_spans(args.m7_strap, core[0], core[2])
    slots = {"M5": track_slots(args.m5_track, die[0], die[2], m5_spans, clearance),
             "M7": track_slots(args.m7_track, die[0], die[2], m7_spans, clearance)}
    min_pitch = {"M5": args.min_pin_pitch, "M7": args.min_pin_pitch}

    # North edge: the whole cluster order across the edge, corners kept clear
    low, high = die[0] + args.corner_clearance, die[2] - args.corner_clearance
    placed = spread(north, low, high, slots, min_pitch)
    if placed is None:
        raise SystemExit("floorplan: the north edge has too few free tracks")
    pins += [{"name": bit, "edge": "north", "layer": layer, "x": x, "y": die[3]} for bit, layer, x in placed]

    # South edge: one group at the mouth of the central channel, at the
    # same pitch as the north edge
    pitch = (high - low) / (len(north) - 1)
    span = pitch * (len(south) - 1)
    clock_offset = south.index("clk") * pitch
    low = snap(channel_centre - clock_offset, 0.001)
    placed = spread(south, low, low + span, slots, min_pitch)
    if placed is None:
        raise SystemExit("floorplan: the south group has too few free tracks")
    pins += [{"name": bit, "edge": "south", "layer": layer, "x": x, "y": die[1]} for bit, layer, x in placed]
    return pins


# ----------------------------------------------------------------------
# Slices and register files
# ----------------------------------------------------------------------

def plan_slices(args, masters, instances, die):
    slices = sorted([name for master, name in instances if master == args.slice_master], key=natural_key)
    if len(slices) != args.slices:
        raise SystemExit(f"floorplan: {len(slices)} instances of {args.slice_master}, {args.slices} planned")
    width = masters[args.slice_master]["width"]
    height = masters[args.slice_master]["height"]

    # Equal channels between the slices and at the west and east edges
    channel = (die[2] - die[0] - args.slices * width) / (args.slices + 1)
    if channel > args.max_channel:
        raise SystemExit(f"floorplan: channels of {channel:.2f} um are over {args.max_channel} um")
    y = snap(die[1] + args.south_channel, args.row_height)
    placed = []
    for index, name in enumerate(slices):
        x = snap(die[0] + channel + index * (width + channel), args.slice_grid)
        placed.append({"name": name, "master": args.slice_master, "x": x, "y": y, "orient": "R0",
                       "width": width, "height": height})
    return placed


def plan_register_files(args, masters, instances, pins, band):
    files = [name for master, name in instances if master == args.file_master]
    width = masters[args.file_master]["width"]
    height = masters[args.file_master]["height"]
    lanes = {}
    for name in files:
        found = re.search(args.lane_pattern, name)
        if not found:
            raise SystemExit(f"floorplan: no lane number in register file {name}")
        lanes.setdefault(int(found.group(1)), []).append(name)

    # Each lane's pair stands back to back under the lane's own data pins,
    # pin edges facing out to the lane logic on both sides. The pairs stand
    # in the band's upper half, since a file blocks M1 to M4 over its height
    # and low in the band it squeezed the buses between the slices and the
    # crossbars into the strip above the slices. The write side has the
    # lane register's cycle for the climb. The pairs are drawn toward the
    # band's centre, where the head control and the crossbar's arbiters sit.
    placed = []
    middle = (band[0] + band[2]) / 2
    y = snap(band[1] + args.file_lift, args.file_grid_y)
    for lane, names in sorted(lanes.items()):
        if len(names) != 2:
            raise SystemExit(f"floorplan: lane {lane} has {len(names)} register files, two planned")
        names = sorted(names, key=lambda name: (0 if re.search(args.low_pattern, name) else 1, name))
        low, high = 128 * lane, 128 * lane + 127
        xs = [pin["x"] for pin in pins if pin["edge"] == "north" and
              (match := re.match(r"(wr|rd)_data\[(\d+)\]", pin["name"])) and low <= int(match.group(2)) <= high]
        centre = sum(xs) / len(xs)
        inner = max(xs) if middle > centre else min(xs)
        centre += args.file_inward[lane] * (inner - centre)
        left = snap(centre - width, args.file_grid_x)
        placed.append({"name": names[0], "master": args.file_master, "x": left, "y": y, "orient": "R0",
                       "width": width, "height": height, "lane": lane})
        placed.append({"name": names[1], "master": args.file_master, "x": round(left + width, 4), "y": y,
                       "orient": "MY", "width": width, "height": height, "lane": lane})
    return placed


# ----------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------

def write_outputs(args, die, core, slices, files, pins, band, channels):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    (folder / "floorplan.mk").write_text(
        f"export DIE_AREA  = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    # Macros are found by master and name when the script runs, so a
    # renamed instance stops the floorplan instead of being left out.
    lines = ["proc place_planned {master pattern x y orient} {",
             "    set found [get_cells -filter \"ref_name == $master\" $pattern]",
             "    if {[llength $found] != 1} { utl::error FLW 31 \"$master $pattern matched [llength $found] instances\" }",
             "    place_macro -macro_name [get_full_name $found] -location [list $x $y] -orientation $orient -exact",
             "}", "", "# Slices along the south edge, west to east"]
    for macro in slices:
        lines.append(f"place_planned {macro['master']} {{{macro['name']}}} {macro['x']:.3f} {macro['y']:.3f} "
                     f"{macro['orient']}")
    lines += ["", "# Reorder register files, lane by lane under their pin groups"]
    for macro in files:
        lines.append(f"place_planned {macro['master']} {{{macro['name']}}} {macro['x']:.3f} {macro['y']:.3f} "
                     f"{macro['orient']}")

    (folder / "macro_placement.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Cluster channels on the north edge, test and control at the south"]
    for pin in pins:
        size = args.pin_width[pin["layer"]]
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                     f"-location {{{pin['x']:.3f} {pin['y']:.3f}}} -pin_size {{{size:.3f} {args.pin_length:.3f}}} "
                     f"-force_to_die_boundary")
    (folder / "pin_placement.tcl").write_text("\n".join(lines) + "\n")

    north = sorted((pin for pin in pins if pin["edge"] == "north"), key=lambda pin: pin["x"])
    pitches = {}
    for layer in ("M5", "M7"):
        xs = [pin["x"] for pin in north if pin["layer"] == layer]
        gaps = [b - a for a, b in zip(xs, xs[1:])]
        pitches[layer] = {"pins": len(xs), "min_um": round(min(gaps), 3), "mean_um": round(sum(gaps) / len(gaps), 3)}
    gaps = [b["x"] - a["x"] for a, b in zip(north, north[1:])]
    summary = {
        "die": die, "core": core, "band": band, "channels_um": channels,
        "macros": slices + files,
        "north_pins": len(north), "south_pins": len(pins) - len(north),
        "north_pitch_um": {"min": round(min(gaps), 3), "mean": round(sum(gaps) / len(gaps), 3), "by_layer": pitches},
        "pins": pins,
    }
    (folder / "plan.json").write_text(json.dumps(summary, indent=1) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Top floorplan from the synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="jubbah_miu")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--slice-master", default="miu_slice")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--south-channel", type=float, default=10.0)
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--file-master", default="fakeregfile_128x64")
    parser.add_argument("--lane-pattern", default=r"(?:reorder|lane)\D*?(\d+)")
    parser.add_argument("--low-pattern", default=r"low")
    parser.add_argument("--file-lift", type=float, default=60.0)
    parser.add_argument("--file-inward", nargs="+", type=float, default=[0.5, 0.5, 0.5, 0.5],
                        help="share of the way from a lane's pin centre to its inner end, lane by lane")
    parser.add_argument("--strap", nargs=4, type=float, dest="m5_strap", default=[0.12, 0.072, 5.4, 0.3],
                        metavar=("WIDTH", "SPACING", "PITCH", "OFFSET"))
    parser.add_argument("--m7-strap", nargs=4, type=float, default=[0.544, 0.544, 10.8, 2.0],
                        metavar=("WIDTH", "SPACING", "PITCH", "OFFSET"))
    parser.add_argument("--min-pin-pitch", type=float, default=0.192)
    parser.add_argument("--corner-clearance", type=float, default=2.0)
    # Accepted from the shared flow, which the top's fixed outline does not use
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--tap-distance", type=float)
    parser.add_argument("--scan-swap", nargs="*", default=[])
    args = parser.parse_args()
    args.site_width = 0.054
    args.row_height = 0.27
    args.slice_grid = 0.144
    args.file_grid_x = 0.432
    args.file_grid_y = 2.16
    args.strap_clearance = 0.1
    args.m5_track = (0.012, 0.048)
    args.m7_track = (0.016, 0.064)
    args.pin_width = {"M5": 0.024, "M7": 0.032}
    args.pin_length = 0.48

    masters = read_lef_sizes(args.lef)
    for master in (args.slice_master, args.file_master):
        if master not in masters:
            raise SystemExit(f"floorplan: no LEF gives {master}")
    ports, instances = read_netlist(args.netlist, args.top)
    die, core = plan_outline(args, masters)
    slices = plan_slices(args, masters, instances, die)
    band = (core[0], max(s["y"] + s["height"] for s in slices), core[2], core[3])
    edges = [die[0]] + [v for s in slices for v in (s["x"], s["x"] + s["width"])] + [die[2]]
    channels = [round(edges[2 * i + 1] - edges[2 * i], 3) for i in range(len(slices) + 1)]
    centre = len(slices) // 2
    channel_centre = (slices[centre - 1]["x"] + slices[centre - 1]["width"] + slices[centre]["x"]) / 2
    pins = plan_pins(args, ports, die, core, channel_centre)
    files = plan_register_files(args, masters, instances, pins, band)
    summary = write_outputs(args, die, core, slices, files, pins, band, channels)
    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, band {band[3] - band[1]:.2f} um, channels "
          f"{', '.join(f'{c:.2f}' for c in channels)} um, {summary['north_pins']} north pins at "
          f"{summary['north_pitch_um']['mean']:.3f} um, {summary['south_pins']} south pins")


if __name__ == "__main__":
    main()
