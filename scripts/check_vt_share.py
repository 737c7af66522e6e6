#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_vt_share.py    SLVT share of the cells of each level
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Kit cell names end in the threshold flavor
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"VT FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Cells of one DEF
# ----------------------------------------------------------------------

def read_cells(path):
    if not Path(path).is_file():
        fail(f"missing DEF {path}")
    flavors = Counter()
    blocks = Counter()
    design = None
    declared = None
    listed = 0
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("DESIGN "):
            design = line.split()[1]
        if line.startswith("COMPONENTS"):
            declared = int(line.split()[1])
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.lstrip().startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            fail(f"unparsed component line in {path}: {line.strip()}")
        listed += 1
        master = match.group(2)
        flavor = FLAVOR.search(master)
        if flavor:
            # Fill, decap and tap cells hold no logic, so they are left out
            if not PHYSICAL.match(master):
                flavors[flavor.group(1)] += 1
        else:
            blocks[master] += 1
    if declared is None or listed != declared:
        fail(f"{path} declares {declared} components and lists {listed}")
    return design, flavors, blocks


def share(flavors):
    total = sum(flavors.values())
    if total == 0:
        fail("no logic cells")
    return 100.0 * flavors["SL"] / total


def main():
    parser = argparse.ArgumentParser(description="SLVT share of logic cells, by level and over the design")
    parser.add_argument("--def", dest="top_def", required=True, help="final DEF of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=DEF",
                        help="final DEF of a hardened block placed in the level")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    levels = {}
    design_name, flavors, blocks = read_cells(args.top_def)
    levels[design_name] = (flavors, 1)
    for item in args.block:
        module, _, path = item.partition("=")
        if not path:
            fail(f"--block {item} is not MODULE=DEF")
        if blocks[module] == 0:
            fail(f"{module} is not placed in {args.top_def}")
        levels[module] = (read_cells(path)[1], blocks.pop(module))

    # Whole design, each block counted once a copy
    design = Counter()
    print(f"{'level':16s} {'copies':>6s} {'cells':>8s} {'LVT':>8s} {'SLVT':>7s} {'RVT':>6s} {'SLVT %':>7s}")
    for name, (counts, copies) in levels.items():
        for flavor, count in counts.items():
            design[flavor] += count * copies
        print(f"{name:16s} {copies:6d} {sum(counts.values()):8d} {counts['L']:8d} {counts['SL']:7d} "
              f"{counts['R']:6d} {share(counts):7.2f}")
    print(f"{'design':16s} {'':6s} {sum(design.values()):8d} {design['L']:8d} {design['SL']:7d} "
          f"{design['R']:6d} {share(design):7.2f}")
    if blocks:
        print("macros: " + ", ".join(f"{count} {master}" for master, count in sorted(blocks.items())))

    over = [name for name, (counts, _) in levels.items() if share(counts) > args.limit]
    if share(design) > args.limit:
        over.append("design")
    if over:
        fail(f"SLVT share above {args.limit}% in {', '.join(over)}")
    print(f"VT PASS: SLVT share at most {args.limit}% in every level and over the design")


if __name__ == "__main__":
    main()
