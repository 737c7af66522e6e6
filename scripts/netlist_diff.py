#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_diff.py    Cells that differ between two synthesized netlists
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake|miu_slice)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}


def fail(message):
    print(f"NETLIST DIFF FAIL: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_netlist(path):
    """Cells as name -> (type, {pin: net}), and net aliases of assigns."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS - {"assign"}:
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        cells[net_name(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells, aliases


# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------

# A flat synthesis maps the whole netlist again, so cones far from the
# change come out in other gates. Cell counts by type give the size of
# the change without that noise.
def type_counts(cells):
    return Counter(kind for kind, pins in cells.values())


def main():
    parser = argparse.ArgumentParser(description="Cells that differ between two synthesized netlists")
    parser.add_argument("--before", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL")
    args = parser.parse_args()

    after_cells = read_netlist(args.after)[0]
    before = type_counts(read_netlist(args.before)[0])
    after = type_counts(after_cells)
    logic = [pins for kind, pins in after_cells.values() if not kind.startswith(("fake", "miu"))]
    mean_pins = sum(len(pins) for pins in logic) / len(logic)
    grown = after - before
    shrunk = before - after
    registers = sum(count for kind, count in after.items() if REGISTER.match(kind) and not kind.startswith(("fake", "miu")))
    registers_before = sum(count for kind, count in before.items() if REGISTER.match(kind) and not kind.startswith(("fake", "miu")))
    print(f"cells_before {sum(before.values())}")
    print(f"cells_after {sum(after.values())}")
    print(f"cells_difference {sum(after.values()) - sum(before.values())}")
    print(f"registers_difference {registers - registers_before}")
    print(f"mean_signal_pins_after {mean_pins:.2f}")
    print(f"types_grown {sum(grown.values())}")
    print(f"types_shrunk {sum(shrunk.values())}")
    for kind in sorted(set(grown) | set(shrunk)):
        print(f"type {kind} {after[kind] - before[kind]:+d}")


if __name__ == "__main__":
    main()
