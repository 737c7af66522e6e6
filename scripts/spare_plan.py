#!/usr/bin/env python3
"""Places the spare clusters of one level on its routed start database
(Jubbah-MIU Specification, section 14.3).

Reads the start DEF and the cell LEFs. Logic cells are all standard cells
but taps, fillers and decaps; free space is what fillers and decaps hold.
Cluster centres are chosen on a grid of bins in two passes:

1. cover: while some logic cell has no cluster within the planning
   radius (the stated distance less the cluster's own spread), the one
   with the fewest possible centres is taken, and of its centres the one
   that covers the most cells still without a cluster;
   Centres that later ones make redundant are then dropped.
2. density: while the level has fewer clusters than its target count,
   the centre that most lowers the sum of the squared distances from the
   logic cells to their nearest cluster is taken, so that clusters are
   denser where the logic is.

A centre needs free sites for a few clusters' width within the spread.
Distances are Manhattan, from cell centre to cell centre. Writes one line
a cluster: index, centre (um), pass, and logic cells within the distance.
"""

import argparse
import math
import re
import sys

import numpy as np


def fail(message):
    print(f"SPARE PLAN FAIL: {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "SIZE" and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 line)
                if not match:
                    fail(f"unparsed component line: {line.strip()}")
                components.append((match.group(1), match.group(2), float(match.group(4)), float(match.group(5))))
    if units is None or die is None or not components:
        fail(f"{path}: no units, die area or components")
    return units, [value / units for value in die], components


FREE = re.compile(r"^(FILLER|DECAP)")
SKIP = re.compile(r"^(TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--ties", required=True, help="output of spare_ties.py")
    parser.add_argument("--distance", type=float, required=True, help="stated distance (um)")
    parser.add_argument("--spread", type=float, required=True, help="allowance for a cluster's own extent (um)")
    parser.add_argument("--target-pct", type=float, required=True, help="spares as a share of logic cells")
    parser.add_argument("--min-pct", type=float, default=1.0)
    parser.add_argument("--max-pct", type=float, default=3.0)
    parser.add_argument("--bin", type=float, default=1.0, help="bin size (um)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, die, components = read_def(args.def_path)

    mix = []
    with open(args.mix) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                mix.append((fields[0], int(fields[1])))
    ties_needed = set()
    with open(args.ties) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if fields[2] in ("0", "1"):
                ties_needed.add(fields[2])
    cluster_cells = sum(count for _, count in mix) + len(ties_needed)
    for master, _ in mix:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    cluster_width = sum(sizes[master][0] * count for master, count in mix) + 0.162 * len(ties_needed)

    logic = []
    free = []
    for name, master, x, y in components:
        if master not in sizes:
            continue  # macros and blocks
        width, height = sizes[master]
        centre = (x / units + width / 2, y / units + height / 2)
        if FREE.match(master):
            free.append((centre[0], centre[1], width))
        elif not SKIP.match(master):
            if name.startswith("spare_"):
                fail(f"the start database already has spare cell {name}")
            logic.append(centre)
    if not logic or not free:
        fail("no logic cells or no free space")
    logic = np.array(logic)
    free = np.array(free)

    size = args.bin
    nx = int(math.ceil((die[2] - die[0]) / size))
    ny = int(math.ceil((die[3] - die[1]) / size))

    def binned(points, weights=None):
        ix = np.clip(((points[:, 0] - die[0]) / size).astype(int), 0, nx - 1)
        iy = np.clip(((points[:, 1] - die[1]) / size).astype(int), 0, ny - 1)
        grid = np.zeros((nx, ny))
        np.add.at(grid, (ix, iy), 1 if weights is None else weights)
        return grid, ix, iy

    logic_grid, logic_ix, logic_iy = binned(logic)
    free_grid, _, _ = binned(free[:, :2], free[:, 2])

    def diamond(radius):
        steps = int(radius / size)
        offsets = [(dx, dy) for dx in range(-steps, steps + 1) for dy in range(-steps, steps + 1)
                   if abs(dx) + abs(dy) <= steps]
        return offsets

    def window_sum(grid, radius):
        """Sum of the grid over the diamond of the radius around each bin."""
        steps = int(radius / size)
        padded = np.pad(grid, steps)
        total = np.zeros_like(grid)
        for dx in range(-steps, steps + 1):
            reach = steps - abs(dx)
            column = padded[steps + dx:steps + dx + nx, :]
            cumulative = np.cumsum(np.pad(column, ((0, 0), (1, 0))), axis=1)
            low = np.arange(ny) + steps - reach
            high = np.arange(ny) + steps + reach + 1
            total += cumulative[:, high] - cumulative[:, low]
        return total

    plan_radius = args.distance - args.spread
    if plan_radius <= 0:
        fail("the spread is not smaller than the distance")

    # A centre needs free row length for three clusters within the spread
    room = window_sum(free_grid, args.spread)
    valid = room >= 3 * cluster_width
    if not valid.any():
        fail("no centre has room for a cluster")

    # The cell with the fewest possible centres is served first, by the
    # centre among those that covers the most cells still without one.
    steps = int(plan_radius / size)
    choices = window_sum(valid.astype(float), plan_radius)[logic_ix, logic_iy]
    if np.any(choices == 0):
        stranded = logic[choices == 0]
        fail(f"{len(stranded)} logic cells have no centre with room within {plan_radius:.1f} um, "
             f"first at {stranded[0][0]:.2f} {stranded[0][1]:.2f}")
    centres = []
    covered = np.zeros(len(logic), dtype=bool)
    while not covered.all():
        uncovered_grid = np.zeros((nx, ny))
        np.add.at(uncovered_grid, (logic_ix[~covered], logic_iy[~covered]), 1)
        gain = np.where(valid, window_sum(uncovered_grid, plan_radius), -1)
        open_cells = np.flatnonzero(~covered)
        first = open_cells[np.lexsort((logic_iy[open_cells], logic_ix[open_cells], choices[open_cells]))[0]]
        fx, fy = logic_ix[first], logic_iy[first]
        best = None
        for dx in range(-steps, steps + 1):
            for dy in range(-(steps - abs(dx)), steps - abs(dx) + 1):
                x, y = fx + dx, fy + dy
                if 0 <= x < nx and 0 <= y < ny and gain[x, y] > 0 and (best is None or gain[x, y] > gain[best]):
                    best = (x, y)
        if best is None:
            fail(f"no centre for the logic cell at {logic[first][0]:.2f} {logic[first][1]:.2f}")
        cx = die[0] + (best[0] + 0.5) * size
        cy = die[1] + (best[1] + 0.5) * size
        centres.append((cx, cy, "cover"))
        # Coverage by bins, as the gain counts it: a cell so covered lies
        # within the planning radius and one bin of the centre.
        covered |= np.abs(logic_ix - best[0]) + np.abs(logic_iy - best[1]) <= steps

    # Greedy cover leaves some centres whose cells the later ones cover
    # too: each, the least needed first, is dropped while every cell keeps
    # a centre.
    steps = int(plan_radius / size)
    def reach(centre):
        cix = int((centre[0] - die[0]) / size)
        ciy = int((centre[1] - die[1]) / size)
        return np.abs(logic_ix - cix) + np.abs(logic_iy - ciy) <= steps
    while True:
        masks = [reach(centre) for centre in centres]
        counts = np.sum(masks, axis=0)
        redundant = [(int(np.sum(mask)), index) for index, mask in enumerate(masks) if np.all(counts[mask] >= 2)]
        if not redundant:
            break
        centres.pop(min(redundant)[1])

    # Each density centre is the one that most lowers the sum of squared
    # distances from the logic cells to their nearest cluster, counted on
    # bins of 3 um, which favours logic that is far from every cluster.
    target = int(math.ceil(args.target_pct / 100 * len(logic) / cluster_cells))
    coarse = 3.0
    cells_x = die[0] + (np.floor((logic[:, 0] - die[0]) / coarse) + 0.5) * coarse
    cells_y = die[1] + (np.floor((logic[:, 1] - die[1]) / coarse) + 0.5) * coarse
    bins, weights = np.unique(np.stack([cells_x, cells_y], axis=1), axis=0, return_counts=True)
    step = int(coarse / size)
    options = [(ix, iy) for ix in range(step // 2, nx, step) for iy in range(step // 2, ny, step) if valid[ix, iy]]
    option_x = np.array([die[0] + (ix + 0.5) * size for ix, _ in options])
    option_y = np.array([die[1] + (iy + 0.5) * size for _, iy in options])
    while len(centres) < target:
        nearest = np.full(len(bins), np.inf)
        for cx, cy, _ in centres:
            nearest = np.minimum(nearest, np.abs(bins[:, 0] - cx) + np.abs(bins[:, 1] - cy))
        gain = np.zeros(len(options))
        for start in range(0, len(options), 512):
            stop = min(start + 512, len(options))
            distance = np.abs(option_x[start:stop, None] - bins[None, :, 0]) + \
                np.abs(option_y[start:stop, None] - bins[None, :, 1])
            shorter = np.minimum(distance, nearest[None, :])
            gain[start:stop] = np.sum((nearest[None, :] ** 2 - shorter ** 2) * weights[None, :], axis=1)
        best = int(np.argmax(gain))
        if gain[best] <= 0:
            break
        centres.append((option_x[best], option_y[best], "density"))

    spares = len(centres) * cluster_cells
    share = 100 * spares / len(logic)
    if not args.min_pct <= share <= args.max_pct:
        fail(f"{len(centres)} clusters of {cluster_cells} cells are {share:.2f}% of {len(logic)} logic cells, "
             f"outside {args.min_pct} to {args.max_pct}%")

    # Clusters are numbered from south-west to north-east, row by row
    ordered = sorted(centres, key=lambda centre: (round(centre[1] / 10), centre[0]))
    with open(args.out, "w") as handle:
        handle.write("# written by scripts/spare_plan.py from " + args.def_path.split("/build/")[-1] + "\n")
        handle.write(f"# logic_cells {len(logic)} cluster_cells {cluster_cells} clusters {len(centres)} "
                     f"spares {spares} share_pct {share:.2f} distance_um {args.distance} spread_um {args.spread}\n")
        handle.write("# cluster\tx_um\ty_um\tpass\tlogic_within_distance\n")
        for index, (cx, cy, kind) in enumerate(ordered):
            near = int(np.sum(np.abs(logic[:, 0] - cx) + np.abs(logic[:, 1] - cy) <= args.distance))
            handle.write(f"{index}\t{cx:.3f}\t{cy:.3f}\t{kind}\t{near}\n")
    print(f"SPARE PLAN: {len(centres)} clusters ({sum(1 for c in centres if c[2] == 'cover')} to cover, "
          f"{sum(1 for c in centres if c[2] == 'density')} for density), {spares} cells, {share:.2f}% of "
          f"{len(logic)} logic cells -> {args.out}")


if __name__ == "__main__":
    main()
