#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bump_sources.py    Bump feed points on the top straps
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    start = text.find("SPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        raise SystemExit(f"bump_sources: {path} has no special nets")
    wires = {}
    for block in text[start:end].split(";")[1:]:
        found = re.match(r"\s*-\s+(\S+)", block)
        if not found:
            continue
        net = found.group(1)
        # Each path is LAYER WIDTH [+ SHAPE KIND] ( x y ) ( x y ), where a
        # star repeats the coordinate before it
        for segment in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b", block)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)", segment)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            if not head or len(points) < 2:
                continue
            layer, width = head.group(1), int(head.group(2)) / units
            (x0, y0), (x1, y1) = points[0], points[1]
            x0, y0 = int(x0) / units, int(y0) / units
            x1 = x0 if x1 == "*" else int(x1) / units
            y1 = y0 if y1 == "*" else int(y1) / units
            wires.setdefault(net, []).append((layer, width, x0, y0, x1, y1))
    return die, wires


# ----------------------------------------------------------------------
# Bumps and feed points
# ----------------------------------------------------------------------

def bump_grid(die, pitch, nets):
    columns = int((die[2] - die[0]) // pitch)
    rows = int((die[3] - die[1]) // pitch)
    x_start = die[0] + (die[2] - die[0] - (columns - 1) * pitch) / 2
    y_start = die[1] + (die[3] - die[1] - (rows - 1) * pitch) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            bumps.append({"net": nets[(row + column) % len(nets)],
                          "x": round(x_start + column * pitch, 3), "y": round(y_start + row * pitch, 3)})
    return bumps


def feed_points(bump, straps, half, step):
    # Points run along each strap that passes under the pad, so the pad's
    # whole contact with the strap carries current.
    points = []
    for _, width, x0, y0, x1, y1 in straps:
        low, high = min(x0, x1) - width / 2, max(x0, x1) + width / 2
        bottom, top = min(y0, y1), max(y0, y1)
        if high < bump["x"] - half or low > bump["x"] + half:
            continue
        if top < bump["y"] - half or bottom > bump["y"] + half:
            continue
        x = round((low + high) / 2, 3)
        y = max(bump["y"] - half, bottom)
        while y <= min(bump["y"] + half, top) + 1e-9:
            points.append([x, round(y, 3)])
            y += step
    return points


def main():
    parser = argparse.ArgumentParser(description="Bump feed points for the static drop analysis")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=4.0)
    parser.add_argument("--format", choices=["toml", "json"], default="toml")
    parser.add_argument("--table", action="store_true", help="write the [power] header too")
    parser.add_argument("--out")
    args = parser.parse_args()

    die, wires = read_def(args.def_file)
    bumps = bump_grid(die, args.pitch, args.nets)
    sources = {net: [] for net in args.nets}
    for bump in bumps:
        straps = [wire for wire in wires.get(bump["net"], []) if wire[0] == args.layer and wire[2] == wire[4]]
        points = feed_points(bump, straps, args.pad / 2, args.step)
        if not points:
            raise SystemExit(f"bump_sources: the {bump['net']} bump at ({bump['x']}, {bump['y']}) "
                             f"has no {args.layer} strap of its net under its pad")
        sources[bump["net"]] += [[args.layer] + point for point in points]

    if args.format == "json":
        text = json.dumps({"bumps": bumps, "sources": sources}, indent=1) + "\n"
    else:
        lines = [f"# {len(bumps)} bumps at {args.pitch:g} um, {args.pad:g} um pads, "
                 f"fed on {args.layer} straps"]
        if args.table:
            lines.append("[power]")
        for net, points in sources.items():
            body = ",\n    ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
            lines.append(f"sources.{net} = [\n    {body},\n]")
        text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    counts = ", ".join(f"{net} {sum(b['net'] == net for b in bumps)} bumps, {len(points)} points"
                       for net, points in sources.items())
    print(f"bump_sources: {counts}", file=sys.stderr)


if __name__ == "__main__":
    main()
