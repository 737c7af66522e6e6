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


# ----------------------------------------------------------------------
# Cone of new registers
# ----------------------------------------------------------------------

# The cells that a change needs alone: the fan-in of the new registers'
# data inputs, back to registers and ports, less every cell that also
# serves other logic
def exclusive_cone(cells, aliases, names):
    driver = {}
    loads = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            net = aliases.get(net, net)
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)
    registers = [name for name in cells if REGISTER.match(cells[name][0]) and any(part in name for part in names)]
    if len(registers) != len(names):
        fail(f"{len(registers)} registers match {' '.join(names)}")
    cone = set()
    frontier = [aliases.get(cells[name][1].get("D", ""), cells[name][1].get("D", "")) for name in registers]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen or net not in driver or REGISTER.match(cells[driver[net]][0]):
            seen.add(net)
            continue
        seen.add(net)
        cone.add(driver[net])
        frontier += [aliases.get(net, net) for pin, net in cells[driver[net]][1].items() if pin not in OUTPUT_PINS]
    changed = True
    while changed:
        changed = False
        for name in sorted(cone):
            outputs = [aliases.get(net, net) for pin, net in cells[name][1].items() if pin in OUTPUT_PINS]
            if any(load not in cone and load not in registers for net in outputs for load in loads.get(net, [])):
                cone.discard(name)
                changed = True
    return registers, sorted(cone)


def main():
    parser = argparse.ArgumentParser(description="Cells that differ between two synthesized netlists")
    parser.add_argument("--before", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL")
    parser.add_argument("--cone", nargs="+", default=[], help="names of the change's new registers")
    args = parser.parse_args()

    if args.cone:
        cells, aliases = read_netlist(args.after)
        registers, cone = exclusive_cone(cells, aliases, args.cone)
        print(f"cone_registers {len(registers)}")
        print(f"cone_cells {len(cone)}")
        for name in registers + cone:
            print(f"cone_cell {cells[name][0]} {name}")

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
