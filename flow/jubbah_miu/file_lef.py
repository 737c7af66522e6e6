#!/usr/bin/env python3
# ----------------------------------------------------------------------
# file_lef.py    Register file abstract with room at its pin edge
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy of a macro LEF whose supply bars and obstruction stop short "
                                                 "of the pin edge")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--start", type=float, default=0.24, help="new start of each bar from the west edge, um")
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()
    pin = None
    obstruction = False
    layer = None
    moved = 0
    signal_reach = 0.0
    out = []
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["OBS"]:
            pin = None
            obstruction = True
        elif words == ["END"] and obstruction:
            obstruction = False
        if words[:1] == ["LAYER"]:
            layer = words[1]
        found = re.match(r"(\s*RECT\s+)([\d.]+)(\s+[\d.]+\s+)([\d.]+)(\s+[\d.]+\s*;.*)", line)
        if found and layer == args.layer and (pin or obstruction):
            left, right = float(found.group(2)), float(found.group(4))
            if obstruction or pin in args.nets:
                if left < args.start < right:
                    line = f"{found.group(1)}{args.start:.3f}{found.group(3)}{found.group(4)}{found.group(5)}"
                    moved += 1
            else:
                signal_reach = max(signal_reach, right)
        out.append(line)

    # The west edge must hold the signal pins alone, or the bars would end
    # in front of them again.
    if not moved:
        sys.exit(f"file_lef: no {args.layer} bar of {' '.join(args.nets)} in {args.lef}")
    if signal_reach >= args.start:
        sys.exit(f"file_lef: signal pins reach {signal_reach} um, past the bars' new start {args.start} um")

    text = "\n".join(out) + "\n"
    target = Path(args.out)
    target.parent.mkdir(parents=True, exist_ok=True)
    if not target.exists() or target.read_text() != text:
        target.write_text(text)
    print(f"file_lef: {moved} bars start at {args.start} um in {target}")


if __name__ == "__main__":
    main()
