#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_compare.py    Metal-only change against its prediction
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"METAL COMPARE FAIL: {message}")
    sys.exit(1)


def lines_of(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path).read_text().splitlines()


# ----------------------------------------------------------------------
# Prediction: the spare mapping and the lists of nets to route
# ----------------------------------------------------------------------

def read_mapping(path):
    cells = {}
    longest = None
    bound = None
    for line in lines_of(path):
        cell = re.match(r"^cell (\S+) (\S+) -> (\S+) (\S+) cluster (\d+)$", line)
        if cell:
            cells[cell.group(1)] = (cell.group(3).replace("\\", ""), int(cell.group(5)))
            continue
        wire = re.match(r"^longest new wire ([\d.]+) um \((\S+)\)$", line)
        if wire:
            longest = (float(wire.group(1)), wire.group(2))
            continue
        nets = re.match(r"^nets with changed pins (\d+), tie nets left (\d+), register clock and scan nets (\d+): "
                        r"(\d+) nets to reroute$", line)
        if nets:
            bound = int(nets.group(4))
    if not cells or longest is None or bound is None:
        fail(f"{path}: no cells, longest wire or net count")
    return cells, longest, bound


def read_names(path):
    return [line.strip() for line in lines_of(path) if line.strip() and not line.startswith("#")]


# ----------------------------------------------------------------------
# What was done: the stage's record, its wiring and sign-off's figures
# ----------------------------------------------------------------------

def read_changes(path):
    spares = {}
    nets = []
    neighbours = []
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] in ("pin", "clock"):
            continue
        if fields[0] == "spare" and len(fields) == 7 and fields[3] == "cluster" and fields[5] == "function":
            spares[fields[6]] = (fields[1], int(fields[4]))
        elif fields[0] == "net" and len(fields) == 2:
            nets.append(fields[1])
        elif fields[0] == "net" and len(fields) == 3 and fields[2] == "neighbour":
            neighbours.append(fields[1])
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    return spares, nets, neighbours


# Routed length of each net: the sum of its path segments, vias aside
def read_wires(path, units):
    lengths = {}
    net = None
    previous = None
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "net":
            net = fields[1]
            lengths[net] = 0.0
            previous = None
        elif fields[0] in ("path", "junction"):
            previous = None
        elif fields[0] == "point":
            here = (int(fields[1]), int(fields[2]))
            if previous is not None:
                lengths[net] += (abs(here[0] - previous[0]) + abs(here[1] - previous[1])) / units
            previous = here
        elif fields[0] in ("tech_via", "via", "rect", "end"):
            continue
        else:
            fail(f"{path}:{number}: unparsed wiring line: {line}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="A metal-only change against the prediction made before it")
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--changed", required=True, help="changed nets that the stage routed")
    parser.add_argument("--neighbours", required=True, help="nets over the used spares that the stage routed")
    parser.add_argument("--changes", required=True, help="the stage's record of the change")
    parser.add_argument("--wires", required=True, help="the router's wiring of the routed nets")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the changed top")
    parser.add_argument("--units", type=float, default=1000.0, help="database units a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    predicted, longest, planned = read_mapping(args.mapping)
    changed = read_names(args.changed)
    neighbours = read_names(args.neighbours)
    spares, nets, listed_neighbours = read_changes(args.changes)
    lengths = read_wires(args.wires, args.units)
    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
        rerouted = figures["nets_rerouted"]
        moved = [figures[name] for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved")]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.report}: {error}")

    rows = []
    differences = 0
    for name in sorted(predicted):
        done = spares.get(name)
        same = done is not None and done[0] == predicted[name][0]
        differences += not same
        rows.append(f"  {name:28s} {predicted[name][0]:24s} {done[0] if done else '-':24s} {'same' if same else 'DIFFERS'}")
    for name in sorted(set(spares) - set(predicted)):
        differences += 1
        rows.append(f"  {name:28s} {'-':24s} {spares[name][0]:24s} DIFFERS")

    longest_routed = max(((length, net) for net, length in lengths.items() if net in changed), default=(0.0, "-"))
    total_routed = sum(length for net, length in lengths.items() if net in changed)
    neighbour_routed = sum(length for net, length in lengths.items() if net in neighbours)

    lines = [
        "# written by scripts/metal_compare.py: the metal-only change against its prediction",
        f"spares predicted {len(predicted)}, used {len(spares)}, on other spares than predicted {differences}",
        *rows,
        f"nets predicted to route: {planned} changed (spare mapping), {len(changed)} changed and "
        f"{len(neighbours)} neighbours (stage's lists), {len(changed) + len(neighbours)} in all",
        f"nets routed by the stage: {len(nets)} changed, {len(listed_neighbours)} neighbours",
        f"nets_rerouted (sign-off): {rerouted}",
        f"cells added, removed, resized, moved (sign-off): {', '.join(str(value) for value in moved)}",
        f"longest new wire: predicted {longest[0]:.2f} um ({longest[1]}, Manhattan, centre to centre), "
        f"routed {longest_routed[0]:.2f} um ({longest_routed[1]}, whole net)",
        f"routed wire: changed nets {total_routed:.2f} um, neighbours {neighbour_routed:.2f} um",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))


if __name__ == "__main__":
    main()
