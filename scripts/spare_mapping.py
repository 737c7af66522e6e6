#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_mapping.py    A metal-only change mapped onto a level's spares
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

from check_spares import TIE_MASTER, ParseError, cell_centre, read_def, read_lef, read_list

# ----------------------------------------------------------------------
# Equivalent spares for masters that no cluster holds
# ----------------------------------------------------------------------

# master: (spare master, extra spare inputs tied low, statement)
EQUIVALENT = {
    "OR4x1_ASAP7_75t_L": ("OR5x1_ASAP7_75t_L", ["E"], "OR4x1 is an OR5x1 with input E on the cluster's tie-low net"),
    "HB3xp67_ASAP7_75t_L": ("HB4xp67_ASAP7_75t_L", [], "HB3xp67 is an HB4xp67, a hold buffer of longer delay"),
    "HB2xp67_ASAP7_75t_L": ("HB4xp67_ASAP7_75t_L", [], "HB2xp67 is an HB4xp67, a hold buffer of longer delay"),
    "AND4x1_ASAP7_75t_L": ("AND5x1_ASAP7_75t_L", ["E"], "AND4x1 is an AND5x1 with input E on the cluster's tie-high net"),
    "DFFHQNx1_ASAP7_75t_L": ("SDFHx1_ASAP7_75t_L", ["SE", "SI"], "DFFHQNx1 is an SDFHx1 with SE and SI on the tie-low net"),
}
TIE_HIGH_EXTRA = {"AND4x1_ASAP7_75t_L"}

# ----------------------------------------------------------------------
# Stated change of the slice: sub-bank 2 queue-full flag
# ----------------------------------------------------------------------

SLICE_SCOPE = "g_subbank[2].u_subbank."
SLICE_STATEMENT = [
    "Sub-bank 2 of the slice gets a registered queue-full flag. The new gates read the six",
    "entry_valid_q registers and the six write_pointer_q and read_pointer_q registers, and set",
    "the flag when every entry is valid and the two pointers meet. The new register full_q holds",
    "the flag for one cycle, is clocked from the leaf of macro_we_q, and joins the scan chain",
    "there. Through a new NOR2 it feeds the D input of macro_we_q, so that the macro write",
    "enable is held low in the cycle after the queue was full.",
]

# name, master, {input pin: source}, existing pins that the output takes over
# A source is ("q", register) for its output net, ("net", register, pin)
# for the net on that pin, or ("new", cell) for a new cell's output.
SLICE_CHANGE = [
    ("eco_full_low", "AND5x1_ASAP7_75t_L",
     {"A": ("q", "entry_valid_q[0]"), "B": ("q", "entry_valid_q[1]"), "C": ("q", "entry_valid_q[2]"),
      "D": ("q", "entry_valid_q[3]"), "E": ("q", "entry_valid_q[4]")}, []),
    ("eco_full", "AND2x2_ASAP7_75t_L", {"A": ("new", "eco_full_low"), "B": ("q", "entry_valid_q[5]")}, []),
    ("eco_meet_low", "AO22x1_ASAP7_75t_L",
     {"A1": ("q", "write_pointer_q[0]"), "A2": ("q", "read_pointer_q[0]"),
      "B1": ("q", "write_pointer_q[1]"), "B2": ("q", "read_pointer_q[1]")}, []),
    ("eco_meet_mid", "AO22x1_ASAP7_75t_L",
     {"A1": ("q", "write_pointer_q[2]"), "A2": ("q", "read_pointer_q[2]"),
      "B1": ("q", "write_pointer_q[3]"), "B2": ("q", "read_pointer_q[3]")}, []),
    ("eco_meet_high", "AO22x1_ASAP7_75t_L",
     {"A1": ("q", "write_pointer_q[4]"), "A2": ("q", "read_pointer_q[4]"),
      "B1": ("q", "write_pointer_q[5]"), "B2": ("q", "read_pointer_q[5]")}, []),
    ("eco_meet", "OR3x1_ASAP7_75t_L",
     {"A": ("new", "eco_meet_low"), "B": ("new", "eco_meet_mid"), "C": ("new", "eco_meet_high")}, []),
    ("eco_full_set", "NAND2x1_ASAP7_75t_L", {"A": ("new", "eco_full"), "B": ("new", "eco_meet")}, []),
    ("eco_full_set_n", "INVx1_ASAP7_75t_L", {"A": ("new", "eco_full_set")}, []),
    ("eco_full_hold", "HB1xp67_ASAP7_75t_L", {"A": ("new", "eco_full_set_n")}, []),
    ("eco_full_q", "SDFHx1_ASAP7_75t_L",
     {"D": ("new", "eco_full_hold"), "CLK": ("net", "macro_we_q", "CLK"),
      "SE": ("net", "macro_we_q", "SE"), "SI": ("net", "macro_we_q", "SI")}, []),
    ("eco_write_hold", "NOR2x1_ASAP7_75t_L",
     {"A": ("new", "eco_full_q"), "B": ("net", "macro_we_q", "D")}, [("macro_we_q", "D")]),
]


def fail(message):
    print(f"MAPPING FAIL: {message}")
    sys.exit(1)


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def slice_register(design, register):
    stem = escaped(SLICE_SCOPE + register) + "$"
    found = [name for name in design.components if name.startswith(stem)]
    if len(found) != 1:
        raise ParseError(f"register {SLICE_SCOPE}{register} matches {len(found)} cells")
    return found[0]


def output_pin(masters, master):
    outputs = [pin for pin, direction in masters[master].pins.items() if direction == "OUTPUT"]
    if len(outputs) != 1:
        raise ParseError(f"{master} has {len(outputs)} outputs")
    return outputs[0]


def build_slice_change(design, masters):
    cells = {}
    nets = defaultdict(list)
    for name, master, inputs, takes in SLICE_CHANGE:
        if master not in masters:
            raise ParseError(f"no LEF for {master}")
        output = output_pin(masters, master)
        pins = {output: f"{name}_y"}
        nets[f"{name}_y"].append((name, output))
        for pin, source in inputs.items():
            if source[0] == "new":
                net = f"{source[1]}_y"
            else:
                register = slice_register(design, source[1])
                pin_name = output_pin(masters, design.components[register][0]) if source[0] == "q" else source[2]
                net = design.pin_nets.get((register, pin_name))
                if net is None:
                    raise ParseError(f"{register}/{pin_name} is on no net")
                if net not in nets:
                    nets[net] = list(design.nets[net])
            pins[pin] = net
            nets[net].append((name, pin))
        for register, pin in takes:
            instance = slice_register(design, register)
            old = design.pin_nets[(instance, pin)]
            if old not in nets:
                nets[old] = list(design.nets[old])
            nets[old].remove((instance, pin))
            nets[f"{name}_y"].append((instance, pin))
        cells[name] = (master, pins)
    return cells, nets


def read_eco_change(report, design):
    if not Path(report).is_file():
        raise ParseError(f"missing change list {report}")
    cells = {}
    nets = {}
    for number, line in enumerate(Path(report).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] != "cell":
            continue
        if len(fields) != 6 or fields[3] != "at":
            raise ParseError(f"{report}:{number}: unparsed cell line: {line}")
        name = escaped(fields[1])
        if name not in design.components:
            raise ParseError(f"change cell {fields[1]} is not in the change's DEF")
        if design.components[name][0] != fields[2]:
            raise ParseError(f"change cell {fields[1]} is {design.components[name][0]} in the DEF")
        pins = {pin: net for (instance, pin), net in design.pin_nets.items() if instance == name}
        cells[name] = (fields[2], pins)
        for net in pins.values():
            nets[net] = design.nets[net]
    if not cells:
        raise ParseError(f"{report}: no cells")
    return cells, nets


def read_plan(path, design, masters):
    """Cells, nets and moved pins of a stated change on a level's spares."""
    if not Path(path).is_file():
        raise ParseError(f"missing change plan {path}")
    cells = {}
    outputs = {}
    ports = {}
    inputs = []
    takes = []
    moves = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "port" and len(fields) == 3:
            ports[escaped(fields[1])] = fields[2]
        elif kind == "cell" and len(fields) == 4:
            if fields[2] not in masters:
                raise ParseError(f"{path}:{number}: no LEF for {fields[2]}")
            cells[fields[1]] = (fields[2], {output_pin(masters, fields[2]): escaped(fields[3])})
            outputs[escaped(fields[3])] = (fields[1], output_pin(masters, fields[2]))
        elif kind == "pin" and len(fields) == 4:
            inputs.append((fields[1], fields[2], escaped(fields[3]), number))
        elif kind == "take" and len(fields) == 4:
            takes.append((fields[1], escaped(fields[2]), fields[3]))
        elif kind == "move" and len(fields) == 4:
            moves.append((escaped(fields[1]), fields[2], escaped(fields[3])))
        else:
            raise ParseError(f"{path}:{number}: unparsed plan line: {line}")
    if not cells:
        raise ParseError(f"{path}: no cells")

    nets = {}

    def net_pins(net):
        if net not in nets:
            if net in outputs:
                nets[net] = [outputs[net]]
            elif net in design.nets:
                nets[net] = list(design.nets[net])
            elif net in ports:
                nets[net] = [("PIN", ports[net])]
            else:
                raise ParseError(f"net {net} of the plan is not in the DEF")
        return nets[net]

    for net in outputs:
        net_pins(net)
    for name, pin, net, number in inputs:
        if name not in cells:
            raise ParseError(f"{path}:{number}: pin of unknown cell {name}")
        cells[name][1][pin] = net
        net_pins(net).append((name, pin))
    for name, instance, pin in takes + [(None, instance, pin) for instance, pin, _ in moves]:
        old = design.pin_nets.get((instance, pin))
        if old is None:
            raise ParseError(f"{instance}/{pin} is on no net")
        if (instance, pin) not in net_pins(old):
            raise ParseError(f"{instance}/{pin} is moved twice")
        nets[old].remove((instance, pin))
    for name, instance, pin in takes:
        output = cells[name][1][output_pin(masters, cells[name][0])]
        net_pins(output).append((instance, pin))
    for instance, pin, net in moves:
        net_pins(net).append((instance, pin))
    return cells, nets, takes, moves


# ----------------------------------------------------------------------
# Places of existing pins
# ----------------------------------------------------------------------

def place_of(design, masters, instance, pin):
    if instance == "PIN":
        location = design.ports.get(pin, (None, None))[1]
        if location is None:
            raise ParseError(f"port {pin} has no place")
        return location
    if instance not in design.components:
        raise ParseError(f"{instance} is not in the DEF")
    master_name, x, y, orient = design.components[instance]
    master = masters.get(master_name)
    if master is None:
        raise ParseError(f"no LEF for {master_name} of {instance}")
    if master.name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
        return cell_centre(design, masters, instance)
    if pin not in master.pin_places:
        raise ParseError(f"no place for pin {pin} of {master_name}")
    width, height = master.size
    local_x, local_y = master.pin_places[pin]
    flips = {"N": (local_x, local_y), "S": (width - local_x, height - local_y),
             "FN": (width - local_x, local_y), "FS": (local_x, height - local_y)}
    if orient not in flips:
        raise ParseError(f"{instance} has orientation {orient}")
    return x + flips[orient][0], y + flips[orient][1]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# A spare whose cluster lacks the tie cell that the cell needs
UNUSABLE = 1e9


# ----------------------------------------------------------------------
# Assignment: exact per type, then moves, swaps and pair moves
# ----------------------------------------------------------------------

def hungarian(cost):
    rows, columns = cost.shape
    potential_row = np.zeros(rows + 1)
    potential_column = np.zeros(columns + 1)
    owner = np.zeros(columns + 1, dtype=int)
    way = np.zeros(columns + 1, dtype=int)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = np.full(columns + 1, np.inf)
        used = np.zeros(columns + 1, dtype=bool)
        while True:
            used[column] = True
            current = owner[column]
            step = np.inf
            chosen = 0
            for other in range(1, columns + 1):
                if used[other]:
                    continue
                value = cost[current - 1, other - 1] - potential_row[current] - potential_column[other]
                if value < least[other]:
                    least[other] = value
                    way[other] = column
                if least[other] < step:
                    step = least[other]
                    chosen = other
            for other in range(columns + 1):
                if used[other]:
                    potential_row[owner[other]] += step
                    potential_column[other] -= step
                else:
                    least[other] -= step
            column = chosen
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [0] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


class Mapping:
    def __init__(self, design, masters, cells, nets, spares, types, ties):
        self.design = design
        self.masters = masters
        self.cells = cells
        self.nets = nets
        self.spares = spares
        self.types = types
        self.ties = ties
        self.assigned = {}

        # Pins of each new cell, with the existing and new pins on their nets
        self.pins = {name: self.pin_table(name) for name in cells}
        self.links = []
        for name, table in sorted(self.pins.items()):
            for pin, _, direction, _, new_targets in table:
                drivers = [target for target in new_targets if target[2]]
                if direction != "OUTPUT" and drivers:
                    self.links.append((drivers[0][0], name, pin))
        self.linked = defaultdict(list)
        for link in self.links:
            self.linked[link[0]].append(link)
            self.linked[link[1]].append(link)

        # Wires to existing pins and ties, for every spare of each cell's type
        self.candidates = {}
        self.fixed = {}
        for name in cells:
            candidates = sorted(spare for spare, entry in spares.items() if entry[0] == types[name][0])
            self.candidates[name] = candidates
            self.fixed[name] = np.array([self.fixed_cost(name, spare) for spare in candidates])
        self.index = {name: {spare: number for number, spare in enumerate(self.candidates[name])}
                      for name in cells}

    def pin_table(self, name):
        master, pins = self.cells[name]
        table = []
        for pin, net in sorted(pins.items()):
            direction = self.masters[master].pins.get(pin)
            existing = []
            new = []
            for instance, other_pin in self.nets[net]:
                if instance == name:
                    continue
                if instance in self.cells:
                    drives = self.masters[self.cells[instance][0]].pins.get(other_pin) == "OUTPUT"
                    new.append((instance, other_pin, drives))
                else:
                    existing.append((instance, other_pin, place_of(self.design, self.masters, instance, other_pin)))
            table.append((pin, net, direction, existing, new))
        return table

    def tie_wires(self, name, spare):
        _, place, cluster = self.spares[spare]
        wires = []
        for extra in self.types[name][1]:
            level = "tiehi" if self.cells[name][0] in TIE_HIGH_EXTRA else "tielo"
            tie = self.ties.get((cluster, level))
            wires.append((extra, level, None if tie is None else distance(place, tie)))
        return wires

    def fixed_cost(self, name, spare):
        place = self.spares[spare][1]
        cost = 0.0
        for _, _, direction, existing, new in self.pins[name]:
            if not existing or (direction != "OUTPUT" and any(target[2] for target in new)):
                continue
            reach = [distance(place, target[2]) for target in existing]
            cost += max(reach) if direction == "OUTPUT" else min(reach)
        for _, _, wire in self.tie_wires(name, spare):
            cost += UNUSABLE if wire is None else wire
        return cost

    def place(self, name, spare=None):
        return self.spares[spare or self.assigned[name]][1]

    def pin_wires(self, name):
        place = self.place(name)
        wires = []
        for pin, net, direction, existing, new in self.pins[name]:
            targets = [(instance, other_pin, distance(place, where)) for instance, other_pin, where in existing]
            targets += [(instance, other_pin, distance(place, self.place(instance)))
                        for instance, other_pin, _ in new if instance in self.assigned]
            if not targets:
                continue
            # An output reaches every existing pin of its net. An input runs to
            # the new cell that drives it, or else taps the nearest existing pin.
            drivers = [distance(place, self.place(instance)) for instance, _, drives in new if drives]
            reach = [distance(place, where) for _, _, where in existing]
            if direction != "OUTPUT" and drivers:
                wire = drivers[0]
            elif direction == "OUTPUT":
                wire = max(reach, default=0.0)
            else:
                wire = min(reach)
            wires.append((pin, net, direction, targets, wire))
        return wires

    def total(self):
        cost = sum(self.fixed[name][self.index[name][spare]] for name, spare in self.assigned.items())
        cost += sum(distance(self.place(driver), self.place(load)) for driver, load, _ in self.links)
        return cost

    def change(self, moves):
        # Total after the moves, less the total before, over the touched terms only
        touched = {link for name in moves for link in self.linked[name]}
        before = sum(self.fixed[name][self.index[name][self.assigned[name]]] for name in moves)
        before += sum(distance(self.place(driver), self.place(load)) for driver, load, _ in touched)
        saved = {name: self.assigned[name] for name in moves}
        self.assigned.update(moves)
        after = sum(self.fixed[name][self.index[name][self.assigned[name]]] for name in moves)
        after += sum(distance(self.place(driver), self.place(load)) for driver, load, _ in touched)
        self.assigned.update(saved)
        return after - before

    def assign(self):
        # Exact assignment per type, with links to the types already placed
        by_type = defaultdict(list)
        for name in self.cells:
            by_type[self.types[name][0]].append(name)
        for master, names in sorted(by_type.items()):
            candidates = self.candidates[names[0]]
            if len(candidates) < len(names):
                raise ParseError(f"{len(names)} cells need {master} and the level has {len(candidates)} free")
            cost = np.array([self.fixed[name] for name in names])
            for row, name in enumerate(names):
                for driver, load, _ in self.linked[name]:
                    other = load if driver == name else driver
                    if other in self.assigned:
                        where = self.place(other)
                        cost[row] += [distance(self.spares[spare][1], where) for spare in candidates]
            for name, column in zip(names, hungarian(cost)):
                self.assigned[name] = candidates[column]

        # Moves, swaps and moves of linked pairs until none shortens the total
        improved = True
        while improved:
            improved = self.single_moves()
            improved = self.pair_moves() or improved
        for name, spare in self.assigned.items():
            if self.fixed[name][self.index[name][spare]] >= UNUSABLE:
                raise ParseError(f"no spare for {name} has the tie cell that it needs in its cluster")

    def single_moves(self):
        improved = False
        for name in sorted(self.cells):
            taken = {spare: other for other, spare in self.assigned.items()}
            best = (-1e-9, None)
            for spare in self.candidates[name]:
                if spare == self.assigned[name]:
                    continue
                moves = {name: spare}
                if spare in taken:
                    moves[taken[spare]] = self.assigned[name]
                gain = self.change(moves)
                if gain < best[0]:
                    best = (gain, moves)
            if best[1]:
                self.assigned.update(best[1])
                improved = True
        return improved

    def pair_moves(self):
        improved = False
        pairs = sorted({tuple(sorted((driver, load))) for driver, load, _ in self.links})
        for first, second in pairs:
            taken = {spare for other, spare in self.assigned.items() if other not in (first, second)}
            rows = self.pair_vector(first, second)
            columns = self.pair_vector(second, first)
            first_places = np.array([self.spares[spare][1] for spare in self.candidates[first]])
            second_places = np.array([self.spares[spare][1] for spare in self.candidates[second]])
            between = np.abs(first_places[:, None, :] - second_places[None, :, :]).sum(axis=2)
            count = sum(1 for driver, load, _ in self.links if {driver, load} == {first, second})
            cost = rows[:, None] + columns[None, :] + count * between
            cost[[spare in taken for spare in self.candidates[first]], :] = np.inf
            cost[:, [spare in taken for spare in self.candidates[second]]] = np.inf
            if self.types[first][0] == self.types[second][0]:
                np.fill_diagonal(cost, np.inf)
            now = cost[self.index[first][self.assigned[first]], self.index[second][self.assigned[second]]]
            row, column = np.unravel_index(np.argmin(cost), cost.shape)
            if cost[row, column] < now - 1e-9:
                self.assigned[first] = self.candidates[first][row]
                self.assigned[second] = self.candidates[second][column]
                improved = True
        return improved

    def pair_vector(self, name, partner):
        # Cost of a cell on each of its spares, less the links to its partner
        places = np.array([self.spares[spare][1] for spare in self.candidates[name]])
        vector = self.fixed[name].copy()
        for driver, load, _ in self.linked[name]:
            other = load if driver == name else driver
            if other != partner:
                vector += np.abs(places - np.array(self.place(other))).sum(axis=1)
        return vector


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["top", "slice", "top-metal"], required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="level with spares")
    parser.add_argument("--list", required=True, help="spare list of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--change", help="cell list of the change (top)")
    parser.add_argument("--change-def", help="final DEF of the change (top)")
    parser.add_argument("--plan", help="stated change on the level's spares (top-metal)")
    parser.add_argument("--assignment", help="spare of each cell, for the layout stage (top-metal)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        masters = read_lef(args.lef)
        spare_design = read_def(args.def_path)
        listed = read_list(args.list)
        takes = []
        moves = []
        if args.level == "top":
            if not args.change or not args.change_def:
                raise ParseError("the top needs --change and --change-def")
            design = read_def(args.change_def)
            cells, nets = read_eco_change(args.change, design)
        elif args.level == "top-metal":
            if not args.plan or not args.assignment:
                raise ParseError("top-metal needs --plan and --assignment")
            design = spare_design
            cells, nets, takes, moves = read_plan(args.plan, design, masters)
        else:
            design = spare_design
            cells, nets = build_slice_change(design, masters)

        # Free spares: listed, placed, and driving nothing
        spares = {}
        for name, (master, cluster, _, _, role) in listed.items():
            if role in TIE_MASTER or name not in spare_design.components:
                continue
            output = output_pin(masters, master)
            net = spare_design.pin_nets.get((name, output))
            if net is not None and len(spare_design.nets[net]) > 1:
                continue
            spares[name] = (master, cell_centre(spare_design, masters, name), cluster)
        ties = {(listed[name][1], listed[name][4]): cell_centre(spare_design, masters, name)
                for name in listed if listed[name][4] in TIE_MASTER and name in spare_design.components}

        spare_masters = {entry[0] for entry in spares.values()}
        types = {}
        notes = set()
        for name, (master, _) in cells.items():
            if master in spare_masters:
                types[name] = (master, [])
            elif master in EQUIVALENT and EQUIVALENT[master][0] in spare_masters:
                types[name] = EQUIVALENT[master][:2]
                notes.add(EQUIVALENT[master][2])
            else:
                raise ParseError(f"no cluster holds {master} or an equivalent, for {name}")

        mapping = Mapping(design, masters, cells, nets, spares, types, ties)
        mapping.assign()
    except (ParseError, OSError, ValueError, KeyError) as error:
        fail(str(error))

    # Header
    clusters = sorted({spares[spare][2] for spare in mapping.assigned.values()})
    lines.append(f"# Spare mapping of the {args.level}: {len(cells)} cells on {len(spares)} free spares")
    if args.level == "top":
        lines.append("# Change: the 19 cells of release 1.3's ECO, with their connections in the ECO's database")
    elif args.level == "top-metal":
        lines.append(f"# Change: the plan {Path(args.plan).name}, STATUS.axil_error and ID revision 0x0102, with")
        lines.append(f"# {len(takes)} existing pins taken by new outputs and {len(moves)} moved between existing nets")
    else:
        lines += [f"# {text}" for text in SLICE_STATEMENT]
        lines.append("# The slice's spares serve all four slice instances of the top alike, because each")
        lines.append("# instance is the same hardened layout.")
    lines.append("# Types: same master where a cluster holds it, else the equivalents below")
    for note in sorted(notes):
        lines.append(f"#   {note}")
    lines.append("# Method: an exact assignment per type (Hungarian) on the wires to existing cells and to the")
    lines.append("# new cells of the types placed before it. Then each cell is tried on every spare of its type,")
    lines.append("# moved to a free one or swapped with another new cell, and each pair of linked new cells is")
    lines.append("# tried on every pair of free spares, until no move, swap or pair move shortens the total.")
    lines.append("# Wires: Manhattan, centre to centre (um). An output reaches every existing pin of its net.")
    lines.append("# An input runs to the new cell that drives it, or else taps its net at the nearest existing")
    lines.append("# pin. A wire between two new cells is counted once, at the input. Tie wires are counted too.")
    lines.append("")

    # Cells
    longest = (0.0, "", "")
    for name in sorted(cells, key=lambda cell: (spares[mapping.assigned[cell]][2], cell)):
        master, _ = cells[name]
        spare = mapping.assigned[name]
        spare_master, _, cluster = spares[spare]
        lines.append(f"cell {name} {master} -> {spare} {spare_master} cluster {cluster:02d}")
        cell_longest = (0.0, "")
        for pin, net, direction, targets, wire in mapping.pin_wires(name):
            shown = sorted(targets, key=lambda target: target[2])
            text = ", ".join(f"{target[0]}/{target[1]} {target[2]:.2f}" for target in shown[:6])
            more = f" and {len(shown) - 6} more up to {shown[-1][2]:.2f}" if len(shown) > 6 else ""
            lines.append(f"    {pin:4s} {direction[:3].lower():3s} {net}: {text}{more}; new wire {wire:.2f} um")
            cell_longest = max(cell_longest, (wire, pin))
        for extra, level, wire in mapping.tie_wires(name, spare):
            if wire is None:
                fail(f"cluster {cluster:02d} has no {level} for {name}/{extra}")
            lines.append(f"    {extra:4s} in  spare_c{cluster:02d}_{level[3:]}: spare_c{cluster:02d}_{level} "
                         f"{wire:.2f}; new wire {wire:.2f} um")
            cell_longest = max(cell_longest, (wire, extra))
        lines.append(f"    longest new wire {cell_longest[0]:.2f} um ({cell_longest[1]})")
        if cell_longest[0] > longest[0]:
            longest = (cell_longest[0], name, cell_longest[1])
    lines.append("")
    lines.append(f"longest new wire {longest[0]:.2f} um ({longest[1]}/{longest[2]})")
    lines.append(f"total new wire {mapping.total():.2f} um")
    lines.append(f"clusters used {len(clusters)}: {' '.join(f'{cluster:02d}' for cluster in clusters)}")

    # Nets whose pins change: every net of the plan that holds a new pin
    # or lost one, and each cluster tie net that a used spare input
    # leaves. A spare register also moves its clock, scan enable and scan
    # input onto three existing nets, chosen by the layout stage.
    if args.level == "top-metal":
        changed = {net for net, pins in nets.items()}
        ties = set()
        for name, spare in mapping.assigned.items():
            for pin in cells[name][1]:
                tie = spare_design.pin_nets.get((spare, pin))
                if tie is not None and tie.startswith("spare_c"):
                    ties.add(tie)
        registers = [name for name in cells if cells[name][0].startswith("SDF")]
        for name in registers:
            for pin in ("CLK", "SE", "SI"):
                tie = spare_design.pin_nets.get((mapping.assigned[name], pin))
                if tie is not None:
                    ties.add(tie)
        bound = len(changed) + len(ties) + 3 * len(registers)
        lines.append(f"nets with changed pins {len(changed)}, tie nets left {len(ties)}, "
                     f"register clock and scan nets {3 * len(registers)}: {bound} nets to reroute")
        with open(args.assignment, "w") as handle:
            handle.write("# written by scripts/spare_mapping.py: the spare of each cell of the plan\n")
            for name in sorted(cells):
                handle.write(f"{name}\t{mapping.assigned[name].replace(chr(92), '')}\n")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"MAPPING {args.level}: {len(cells)} cells on {len(clusters)} clusters, "
          f"longest new wire {longest[0]:.2f} um ({longest[1]}/{longest[2]}), written to {args.out}")


if __name__ == "__main__":
    main()
