#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py    Spare cluster coverage and connections of one level
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_MASTER = {"tielo": "TIELOx1_ASAP7_75t_L", "tiehi": "TIEHIx1_ASAP7_75t_L"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(?:PLACED|FIXED)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE_NAME = re.compile(r"^spare_c(\d+)_")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------
# Cell LEFs
# ----------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.pin_places = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise ParseError(f"missing LEF {path}")
        master = None
        pin = None
        direction = None
        use = None
        in_port = False
        for line in Path(path).read_text().splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                master = Master(fields[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif keyword == "SIZE" and pin is None:
                master.size = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin, direction, use = fields[1], None, "SIGNAL"
            elif keyword == "DIRECTION" and pin:
                direction = fields[1]
            elif keyword == "USE" and pin:
                use = fields[1]
            elif keyword == "PORT" and pin:
                in_port = True
            elif keyword == "RECT" and in_port and pin not in master.pin_places:
                numbers = [float(value) for value in fields[1:5]]
                master.pin_places[pin] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
            elif keyword == "END" and len(fields) == 1 and in_port:
                in_port = False
            elif keyword == "END" and len(fields) > 1 and pin and fields[1] == pin:
                if use not in ("POWER", "GROUND"):
                    if direction is None:
                        raise ParseError(f"{path}: pin {master.name}/{pin} has no direction")
                    master.pins[pin] = direction
                pin = None
            elif keyword == "END" and len(fields) > 1 and fields[1] == master.name:
                if master.size is None:
                    raise ParseError(f"{path}: macro {master.name} has no size")
                master = None
    if not masters:
        raise ParseError("no macros in the LEFs")
    return masters


# ----------------------------------------------------------------------
# DEF: components, ports and net connections
# ----------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}


def section_count(line, path):
    match = re.match(r"^\w+\s+(\d+)\s*;\s*$", line)
    if not match:
        raise ParseError(f"{path}: unparsed section header: {line.strip()}")
    return int(match.group(1))


def read_def(path):
    if not Path(path).is_file():
        raise ParseError(f"missing DEF {path}")
    design = Design()
    section = None
    declared = {}
    statement = []
    net = None
    in_route = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                design.units = float(line.split()[3])
                continue
            if line.startswith("END "):
                if section and line.split()[1] == section:
                    if statement or (net and not in_route):
                        raise ParseError(f"{path}:{number}: {section} ends inside a statement")
                    section = None
                continue
            if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line.split()[0]
                declared[section] = section_count(line, path)
                continue
            if section == "COMPONENTS":
                if not line.strip():
                    continue
                match = COMPONENT.match(line)
                if not match:
                    raise ParseError(f"{path}:{number}: unparsed component line: {line.strip()}")
                name, master, x, y, orient = match.groups()
                design.components[name] = (master, float(x) / design.units, float(y) / design.units, orient)
            elif section == "PINS":
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    read_port(design, " ".join(statement), path)
                    statement = []
            elif section == "NETS":
                stripped = line.strip()
                if not stripped:
                    continue
                if line.startswith("    - "):
                    if net is not None and not in_route:
                        raise ParseError(f"{path}:{number}: net {net} has no end")
                    fields = stripped.split(None, 2)
                    net = fields[1]
                    if net in design.nets:
                        raise ParseError(f"{path}:{number}: net {net} listed twice")
                    design.nets[net] = []
                    in_route = False
                    rest = fields[2] if len(fields) > 2 else ""
                elif net is not None and not in_route and stripped.startswith("("):
                    rest = stripped
                elif net is not None and in_route and stripped.startswith(("+ ", "NEW ")):
                    continue
                elif net is not None and not in_route and stripped.startswith("+ "):
                    rest = stripped
                else:
                    raise ParseError(f"{path}:{number}: unparsed net line: {stripped}")
                read_connections(design, net, rest, path, number)
                if stripped.endswith(";") or "+" in rest:
                    in_route = True
    if design.units is None:
        raise ParseError(f"{path}: no units")
    for section, listed in (("COMPONENTS", design.components), ("PINS", design.ports), ("NETS", design.nets)):
        if section not in declared:
            raise ParseError(f"{path}: no {section} section")
        if declared[section] != len(listed):
            raise ParseError(f"{path}: {section} declares {declared[section]} and lists {len(listed)}")
    return design


def read_connections(design, net, text, path, number):
    head = text.split("+", 1)[0].split(";", 1)[0]
    for instance, pin in CONNECTION.findall(head):
        design.nets[net].append((instance, pin))
        if instance != "PIN":
            key = (instance, pin)
            if key in design.pin_nets:
                raise ParseError(f"{path}:{number}: pin {instance}/{pin} on two nets")
            design.pin_nets[key] = net
    if CONNECTION.sub("", head).strip():
        raise ParseError(f"{path}:{number}: unparsed net line: {text.strip()}")


def read_port(design, text, path):
    match = re.match(r"^-\s+(\S+)\s", text)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    if not match or not direction:
        raise ParseError(f"{path}: unparsed pin statement: {text[:120]}")
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    location = None
    if place:
        location = (float(place.group(1)) / design.units, float(place.group(2)) / design.units)
    design.ports[match.group(1)] = (direction.group(1), location)


def cell_centre(design, masters, name):
    master, x, y, orient = design.components[name]
    width, height = masters[master].size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def pin_direction(design, masters, instance, pin):
    if instance == "PIN":
        direction = design.ports.get(pin, (None, None))[0]
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
    master = masters.get(design.components[instance][0]) if instance in design.components else None
    if master is None:
        return None
    return master.pins.get(pin)


def logic_cells(design, masters, prefix):
    names = []
    for name, (master, _, _, _) in design.components.items():
        if master in masters and not PHYSICAL.match(master) and not name.startswith(prefix):
            names.append(name)
    return names


# ----------------------------------------------------------------------
# Spare list and mix
# ----------------------------------------------------------------------

def read_list(path):
    if not Path(path).is_file():
        raise ParseError(f"missing spare list {path}")
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ParseError(f"{path}:{number}: unparsed list line: {line}")
        name, master, cluster, x, y, role = fields
        try:
            spares[name] = (master, int(cluster), float(x), float(y), role)
        except ValueError:
            raise ParseError(f"{path}:{number}: unparsed list line: {line}")
    if not spares:
        raise ParseError(f"{path}: no spares listed")
    return spares


def read_mix(path):
    if not Path(path).is_file():
        raise ParseError(f"missing mix {path}")
    mix = Counter()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) < 2 or not fields[1].isdigit():
            raise ParseError(f"{path}:{number}: unparsed mix line: {line}")
        mix[fields[0]] += int(fields[1])
    if not mix:
        raise ParseError(f"{path}: empty mix")
    return mix


# ----------------------------------------------------------------------
# Lists and report of a metal-only change
# ----------------------------------------------------------------------

CHANGE_SPARE = re.compile(r"^spare\s+(\S+)\s+(\S+)\s+cluster\s+(\d+)(?:\s+function\s+\S+)?$")
CHANGE_PIN   = re.compile(r"^pin\s+(\S+)/([^/\s]+)\s+(\S+)\s+->\s+(\S+)$")
CHANGE_CLOCK = re.compile(r"^clock\s+(\S+)\s+(\S+)(?:\s+scan_after\s+\S+\s+scan_before\s+\S+)?$")
CHANGE_NET   = re.compile(r"^net\s+(\S+)(\s+neighbour)?$")
NO_NET       = "-"


class ChangeReport:
    def __init__(self):
        self.spares = {}
        self.pins = []
        self.clocks = []
        self.nets = []
        self.neighbours = set()


def read_names(path, what):
    if not Path(path).is_file():
        raise ParseError(f"missing {what} list {path}")
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 1:
            raise ParseError(f"{path}:{number}: unparsed {what} list line: {line}")
        names.append(fields[0])
    return names


def read_changes(path):
    if not Path(path).is_file():
        raise ParseError(f"missing change report {path}")
    report = ChangeReport()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        spare = CHANGE_SPARE.match(text)
        pin = CHANGE_PIN.match(text)
        clock = CHANGE_CLOCK.match(text)
        net = CHANGE_NET.match(text)
        if spare:
            name, master, cluster = spare.groups()
            if name in report.spares:
                raise ParseError(f"{path}:{number}: spare {name} given twice")
            report.spares[name] = (master, int(cluster), number)
        elif pin:
            report.pins.append((*pin.groups(), number))
        elif clock:
            report.clocks.append((*clock.groups(), number))
        elif net:
            report.nets.append(net.group(1))
            if net.group(2):
                report.neighbours.add(net.group(1))
        else:
            raise ParseError(f"{path}:{number}: unparsed change line: {line}")
    if not report.spares and not report.pins:
        raise ParseError(f"{path}: no spare or pin lines")
    return report


def plain(name):
    # The DEF escapes brackets in names, and reports may not
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Distance from cells to whole clusters
# ----------------------------------------------------------------------

def cluster_reach(points, members):
    # The Manhattan distance to the farthest member is the largest of the
    # four rotated coordinate spans, so each cluster needs four minima.
    signs = np.array([[1, 1], [1, -1], [-1, 1], [-1, -1]], dtype=float)
    member_array = np.array(members)
    lows = (member_array @ signs.T).min(axis=0)
    return ((points @ signs.T) - lows).max(axis=1)


def whole_cluster_distance(points, clusters):
    best = np.full(len(points), np.inf)
    nearest = np.full(len(points), -1)
    for cluster, members in clusters.items():
        reach = cluster_reach(points, members)
        closer = reach < best
        best[closer] = reach[closer]
        nearest[closer] = cluster
    return best, nearest


# ----------------------------------------------------------------------
# Connections of spares and ties
# ----------------------------------------------------------------------

def spare_use(design, masters, name, master, cluster, role):
    # Outputs with a load, and inputs off the cluster's tie nets. A spare
    # register listed on a clock keeps that clock without being used.
    ties = (f"spare_c{cluster:02d}_lo", f"spare_c{cluster:02d}_hi")
    loaded = []
    moved = []
    for pin, direction in sorted(masters[master].pins.items()):
        net = design.pin_nets.get((name, pin))
        if direction == "OUTPUT":
            if net is not None and any(other != (name, pin) for other in design.nets[net]):
                loaded.append(pin)
        elif direction == "INPUT" and net not in ties:
            if not (pin == "CLK" and role.startswith("register on ") and net == role.split()[2]):
                moved.append(pin)
    return loaded, moved


def check_tie(design, masters, present, name, master, prefix, problems):
    for pin, direction in sorted(masters[master].pins.items()):
        if direction != "OUTPUT":
            continue
        net = design.pin_nets.get((name, pin))
        if net is None:
            problems.append(f"tie {name} drives no net")
            continue
        for instance, other_pin in design.nets[net]:
            if instance == name:
                continue
            if (not instance.startswith(prefix) or instance not in present
                    or present[instance][4] in TIE_MASTER
                    or pin_direction(design, masters, instance, other_pin) != "INPUT"):
                problems.append(f"tie net {net} of {name} reaches {instance}/{other_pin}, not a spare input")


def check_input(design, masters, name, pin, cluster, role, used, tied, problems):
    net = design.pin_nets.get((name, pin))
    if net is None:
        problems.append(f"spare input {name}/{pin} is on no net")
        return
    drivers = [(instance, other_pin) for instance, other_pin in design.nets[net]
               if pin_direction(design, masters, instance, other_pin) == "OUTPUT"]
    cell_drivers = [driver for driver in drivers if driver[0] != "PIN"]
    if not drivers:
        problems.append(f"spare input {name}/{pin} is on net {net}, which has no driver")
    elif pin == "CLK" and not cell_drivers:
        problems.append(f"spare register clock {name}/{pin} is on net {net}, not driven by a cell")
    elif len(drivers) > 1:
        problems.append(f"spare input {name}/{pin} is on net {net} with {len(drivers)} drivers")
    if net == f"spare_c{cluster:02d}_lo":
        tied["low"] += 1
    elif net == f"spare_c{cluster:02d}_hi":
        tied["high"] += 1
    elif SPARE_NAME.match(net):
        problems.append(f"spare input {name}/{pin} is tied by another cluster's net {net}")
    elif pin == "CLK" and role.startswith("register on "):
        tied["clock"] += 1
        if role.split()[2] != net:
            problems.append(f"spare register {name} clock is on {net}, listed on {role.split()[2]}")
    elif used:
        tied["logic"] += 1
    else:
        problems.append(f"spare input {name}/{pin} is on net {net}, neither a tie nor its clock")


def check_free(design, masters, name, master, cluster, role, tied, problems):
    for pin, direction in sorted(masters[master].pins.items()):
        net = design.pin_nets.get((name, pin))
        if direction == "OUTPUT":
            if net is None:
                continue
            others = [f"{instance}/{other_pin}" for instance, other_pin in design.nets[net]
                      if (instance, other_pin) != (name, pin)]
            # A net that holds the output alone loads nothing
            if others:
                problems.append(f"spare output {name}/{pin} is loaded: net {net} reaches {', '.join(others[:4])}"
                                + (f" and {len(others) - 4} more" if len(others) > 4 else ""))
        elif direction == "INPUT":
            check_input(design, masters, name, pin, cluster, role, False, tied, problems)
        else:
            problems.append(f"{name}/{pin} has direction {direction}")


def check_used(design, masters, name, master, cluster, role, loaded, moved, tied, problems):
    if not loaded and not moved:
        problems.append(f"spare {name} is in the used list, but no output has a load "
                        f"and every input is on its cluster's tie nets")
        return
    if not loaded:
        problems.append(f"used spare {name} drives no load")
    for pin, direction in sorted(masters[master].pins.items()):
        net = design.pin_nets.get((name, pin))
        if direction == "OUTPUT":
            if net is None:
                continue
            drivers = [one for one in design.nets[net] if pin_direction(design, masters, *one) == "OUTPUT"]
            if len(drivers) > 1:
                problems.append(f"spare output {name}/{pin} is on net {net} with {len(drivers)} drivers")
        elif direction == "INPUT":
            check_input(design, masters, name, pin, cluster, role, True, tied, problems)
        else:
            problems.append(f"{name}/{pin} has direction {direction}")

    # Register pins that the base left tied
    pins = masters[master].pins
    clock = design.pin_nets.get((name, "CLK"))
    if "CLK" in pins and clock in (f"spare_c{cluster:02d}_lo", f"spare_c{cluster:02d}_hi"):
        problems.append(f"used spare register {name} has its clock on the tie net {clock}")
    # The base ties scan enable high, which selects the scan input, so a
    # register used for its data input must have it moved.
    if "SE" in pins and design.pin_nets.get((name, "SE")) == f"spare_c{cluster:02d}_hi":
        problems.append(f"used spare register {name} has scan enable on the tie net spare_c{cluster:02d}_hi, "
                        f"so it loads its scan input")


# ----------------------------------------------------------------------
# Lists and report against the database
# ----------------------------------------------------------------------

def check_lists(spares, used_names, free_names, problems):
    for what, names in (("used", used_names), ("free", free_names or [])):
        for name, count in sorted(Counter(names).items()):
            if count > 1:
                problems.append(f"the {what} list names {name} {count} times")
            if name not in spares:
                problems.append(f"the {what} list names {name}, which is not a listed spare")
            elif spares[name][4] in TIE_MASTER:
                problems.append(f"the {what} list names the tie cell {name}")
    if free_names is None:
        return
    for name in sorted(set(used_names) & set(free_names)):
        problems.append(f"{name} is in both the used and the free list")
    missing = sorted(name for name, entry in spares.items()
                     if entry[4] not in TIE_MASTER and name not in used_names and name not in free_names)
    if missing:
        problems.append("the used and free lists leave out " + ", ".join(missing[:4])
                        + (f" and {len(missing) - 4} more spares" if len(missing) > 4 else ""))


def check_report(design, spares, used, used_names, report, problems):
    for name, (master, cluster, number) in sorted(report.spares.items()):
        if name not in spares:
            problems.append(f"change report line {number} names {name}, which is not a listed spare")
        elif (spares[name][0], spares[name][1]) != (master, cluster):
            problems.append(f"change report line {number} gives {name} as {master} of cluster {cluster:02d}, "
                            f"the list as {spares[name][0]} of cluster {spares[name][1]:02d}")
    for name in sorted(set(used_names) - set(report.spares)):
        problems.append(f"used spare {name} has no spare line in the change report")
    for name in sorted(set(report.spares) - set(used_names)):
        problems.append(f"the change report gives spare {name}, which the used list does not name")

    # Pin lines against the connections in the DEF
    instances = {plain(name): name for name in design.components}
    nets = {plain(name): name for name in design.nets}
    reported = set()
    for instance, pin, old, new, number in report.pins:
        if plain(instance) not in instances:
            problems.append(f"change report line {number} names {instance}, which is not in the DEF")
            continue
        instance = instances[plain(instance)]
        reported.add((instance, pin))
        placed = design.pin_nets.get((instance, pin))
        if new == NO_NET and placed is not None:
            problems.append(f"change report line {number} takes {instance}/{pin} off every net, "
                            f"but the DEF has it on {placed}")
        elif new != NO_NET and (placed is None or plain(placed) != plain(new)):
            problems.append(f"change report line {number} moves {instance}/{pin} to {new}, "
                            f"but the DEF has it on {placed or 'no net'}")
        if new != NO_NET and plain(new) not in {plain(net) for net in report.nets}:
            problems.append(f"change report line {number}: net {new} is not among the report's net lines")
    for name, leaf, number in report.clocks:
        placed = design.pin_nets.get((name, "CLK"))
        if name not in used_names:
            problems.append(f"change report line {number} clocks {name}, which the used list does not name")
        elif placed is None or plain(placed) != plain(leaf):
            problems.append(f"change report line {number} clocks {name} from {leaf}, "
                            f"but the DEF has its clock on {placed or 'no net'}")
    for net in report.nets:
        if plain(net) not in nets:
            problems.append(f"the change report gives net {net}, which is not in the DEF")
    for name, (loaded, moved) in sorted(used.items()):
        for pin in loaded + moved:
            if (name, pin) not in reported:
                problems.append(f"{name}/{pin} is changed in the DEF but has no pin line in the change report")


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check(args, problems):
    masters = read_lef(args.lef)
    design = read_def(args.def_path)
    spares = read_list(args.list)
    mix = read_mix(args.mix)
    used_names = read_names(args.used, "used") if args.used else []
    free_names = read_names(args.free, "free") if args.free else None
    report = read_changes(args.changes) if args.changes else None
    tolerance = 0.5 / design.units

    # Listed cells against the database
    for name, (master, cluster, x, y, role) in sorted(spares.items()):
        if name not in design.components:
            problems.append(f"listed spare {name} is not in the DEF")
            continue
        placed_master, placed_x, placed_y, _ = design.components[name]
        if placed_master != master:
            problems.append(f"{name} is {placed_master} in the DEF and {master} in the list")
        if abs(placed_x - x) > tolerance or abs(placed_y - y) > tolerance:
            problems.append(f"{name} is at {placed_x:.3f} {placed_y:.3f} in the DEF and {x:.3f} {y:.3f} in the list")
        numbered = SPARE_NAME.match(name)
        if not numbered or int(numbered.group(1)) != cluster:
            problems.append(f"{name} is listed in cluster {cluster}")
        if master not in masters:
            problems.append(f"{name}: master {master} is not in the cell LEFs")
    for name in sorted(design.components):
        if name.startswith(args.prefix) and name not in spares:
            problems.append(f"{name} is in the DEF but not in the list")
    present = {name: entry for name, entry in spares.items()
               if name in design.components and entry[0] in masters}

    # Mix and ties of each cluster
    members = defaultdict(list)
    for name, entry in present.items():
        members[entry[1]].append(name)
    for cluster in sorted(members):
        kinds = Counter(spares[name][0] for name in members[cluster] if spares[name][4] not in TIE_MASTER)
        for master, count in sorted(mix.items()):
            if kinds[master] < count:
                problems.append(f"cluster {cluster:02d} has {kinds[master]} of {count} {master}")
        ties = [name for name in members[cluster] if spares[name][4] in TIE_MASTER]
        if not ties:
            problems.append(f"cluster {cluster:02d} has no tie cell")
        for name in ties:
            if spares[name][0] != TIE_MASTER[spares[name][4]]:
                problems.append(f"{name} is a {spares[name][4]} of master {spares[name][0]}")

    # Count against the level's logic
    logic = logic_cells(design, masters, args.prefix)
    share = 100.0 * len(spares) / len(logic) if logic else 0.0
    if not args.min_pct <= share <= args.max_pct:
        problems.append(f"{len(spares)} spares are {share:.2f}% of {len(logic)} logic cells, "
                        f"outside {args.min_pct:g} to {args.max_pct:g}%")

    # Distance from every logic cell to a whole cluster, as placed
    clusters = {cluster: [cell_centre(design, masters, name) for name in names]
                for cluster, names in members.items()}
    if not clusters or not logic:
        raise ParseError("no clusters or no logic cells to measure")
    points = np.array([cell_centre(design, masters, name) for name in logic])
    best, nearest = whole_cluster_distance(points, clusters)
    worst = int(np.argmax(best))
    far = int((best > args.distance + 1e-9).sum())
    if far:
        problems.append(f"{far} logic cells have no whole cluster within {args.distance:g} um; worst "
                        f"{logic[worst]} at {points[worst][0]:.3f} {points[worst][1]:.3f}, "
                        f"{best[worst]:.3f} um from cluster {nearest[worst]:02d}")

    # Connections of every spare and tie. Without a used list every spare
    # must be free, as in the base database.
    tied = Counter()
    used = {}
    for name, (master, cluster, _, _, role) in sorted(present.items()):
        if role in TIE_MASTER:
            check_tie(design, masters, present, name, master, args.prefix, problems)
            continue
        loaded, moved = spare_use(design, masters, name, master, cluster, role)
        if loaded or moved:
            used[name] = (loaded, moved)
        if name in used_names:
            check_used(design, masters, name, master, cluster, role, loaded, moved, tied, problems)
            continue
        if args.used and name in used:
            problems.append(f"spare {name} is used in the DEF but not in the used list")
        check_free(design, masters, name, master, cluster, role, tied, problems)
    if args.used:
        check_lists(spares, used_names, free_names, problems)
    if report is not None:
        check_report(design, spares, used, used_names, report, problems)

    # Distance to a whole free cluster, one whose spares are all free
    taken = set(used) | (set(used_names) & set(present))
    depleted = {cluster: sorted(name for name in names if name in taken)
                for cluster, names in members.items() if taken & set(names)}
    free_clusters = {cluster: places for cluster, places in clusters.items() if cluster not in depleted}
    free_best, free_nearest = whole_cluster_distance(points, free_clusters)
    lost = np.nonzero((free_best > args.distance + 1e-9) & (best <= args.distance + 1e-9))[0]
    lost = lost[np.argsort(-free_best[lost], kind="stable")]
    if args.depletion_fails and len(lost):
        first = lost[0]
        problems.append(f"{len(lost)} logic cells have no whole free cluster within {args.distance:g} um; worst "
                        f"{logic[first]} at {points[first][0]:.3f} {points[first][1]:.3f}, "
                        + (f"{free_best[first]:.3f} um from cluster {free_nearest[first]:02d}"
                           if np.isfinite(free_best[first]) else "no whole free cluster left"))

    statement = []
    for cluster, names in sorted(depleted.items()):
        spare_names = [name for name in members[cluster] if spares[name][4] not in TIE_MASTER]
        left = Counter(spares[name][0] for name in spare_names if name not in taken)
        gone = sorted(master for master in mix if left[master] == 0)
        statement.append((cluster, names, len(spare_names), gone))

    return {
        "clusters": len(members),
        "spares": len(spares),
        "share": share,
        "logic": len(logic),
        "worst": best[worst],
        "worst_cell": logic[worst],
        "mean": float(best.mean()),
        "tied": tied,
        "used": taken,
        "depleted": statement,
        "masters": {name: entry[0] for name, entry in spares.items()},
        "free_clusters": len(free_clusters),
        "free_worst": float(free_best.max()),
        "lost": [(logic[index], points[index], free_best[index], free_nearest[index], best[index], nearest[index])
                 for index in lost],
    }


# ----------------------------------------------------------------------
# Change statement and findings
# ----------------------------------------------------------------------

def state_change(args, figures):
    lines = []
    for cluster, names, size, gone in figures["depleted"]:
        used = ", ".join(f"{name} ({figures['masters'][name].split('_ASAP7')[0]})" for name in names)
        lines.append(f"cluster {cluster:02d}: {len(names)} of {size} spares used ({used}), {size - len(names)} free, "
                     f"no longer whole; "
                     + (f"none free of {', '.join(master.split('_ASAP7')[0] for master in gone)}"
                        if gone else "every type of the mix still free"))
    cells = []
    for name, (x, y), distance, cluster, before, was in figures["lost"]:
        reach = f"{distance:.3f} um from cluster {cluster:02d}" if np.isfinite(distance) else "no whole free cluster left"
        cells.append((name, x, y, distance, cluster, before, was,
                      f"{name} at {x:.3f} {y:.3f}: {reach}, was {before:.3f} um from cluster {was:02d}"))
    served = Counter(cell[6] for cell in cells)
    summary = (f"{len(cells)} logic cells have no whole free cluster within {args.distance:g} um "
               f"({figures['free_clusters']} of {figures['clusters']} clusters whole and free)")
    if served:
        summary += "; " + ", ".join(f"{count} were nearest to cluster {cluster:02d}"
                                    for cluster, count in sorted(served.items()))

    for line in lines:
        print(f"SPARES CHANGE {args.label}: {line}")
    print(f"SPARES FINDING {args.label}: {summary}")
    for cell in cells[:max(args.print_cells, 0)]:
        print(f"SPARES FINDING {args.label}: {cell[-1]}")
    if len(cells) > max(args.print_cells, 0):
        print(f"SPARES FINDING {args.label}: {len(cells) - max(args.print_cells, 0)} more cells"
              + (f" in {args.findings}" if args.findings else ""))

    if args.findings:
        text = [f"# spare coverage after a change: {args.label}, {args.def_path}",
                "# A whole free cluster is one in which every spare is free. Each cell below has a cluster",
                f"# within {args.distance:g} um as placed, but no whole free cluster within that distance.",
                f"# {summary}"]
        text += [f"# {line}" for line in lines] or ["# no cluster depleted"]
        text += ["# cell\tx_um\ty_um\tfree_um\tfree_cluster\tplaced_um\tplaced_cluster"]
        text += [f"{name}\t{x:.3f}\t{y:.3f}\t{distance:.3f}\t{cluster}\t{before:.3f}\t{was}"
                 for name, x, y, distance, cluster, before, was, _ in cells]
        Path(args.findings).parent.mkdir(parents=True, exist_ok=True)
        Path(args.findings).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--min-pct", type=float, default=1.0)
    parser.add_argument("--max-pct", type=float, default=3.0)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--label", default="level")
    parser.add_argument("--used", help="spares that a metal-only change used, one a line")
    parser.add_argument("--free", help="spares that the change left free, one a line")
    parser.add_argument("--changes", help="change report with spare, pin and net lines ('-' for no net)")
    parser.add_argument("--findings", help="file for the depleted clusters and the cells without a whole free cluster")
    parser.add_argument("--print-cells", type=int, default=50, help="findings printed, the rest only in the file")
    parser.add_argument("--depletion-fails", action="store_true",
                        help="fail where a logic cell has no whole free cluster within the distance")
    args = parser.parse_args()
    if (args.free or args.changes) and not args.used:
        parser.error("--free and --changes need --used")

    problems = []
    if args.findings:
        Path(args.findings).unlink(missing_ok=True)
    try:
        figures = check(args, problems)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"SPARES FAIL: {args.label}: {error}")
        sys.exit(1)
    change = args.used or figures["used"]
    if change:
        state_change(args, figures)
    if problems:
        for problem in problems:
            print(f"SPARES FAIL: {args.label}: {problem}")
        sys.exit(1)

    tied = figures["tied"]
    line = (f"SPARES PASS {args.label}: {figures['clusters']} clusters, {figures['spares']} spares "
            f"({figures['share']:.2f}% of {figures['logic']} logic cells), worst distance to a whole cluster "
            f"{figures['worst']:.2f} um ({figures['worst_cell']}), mean {figures['mean']:.2f} um, "
            f"inputs tied low {tied['low']}, high {tied['high']}, on clocks {tied['clock']}")
    if change:
        free_worst = f"{figures['free_worst']:.2f} um" if np.isfinite(figures["free_worst"]) else "none left"
        line += (f"; {len(figures['used'])} spares used in {len(figures['depleted'])} clusters, "
                 f"{tied['logic']} inputs on logic nets, worst distance to a whole free cluster {free_worst}, "
                 f"{len(figures['lost'])} logic cells beyond {args.distance:g} um")
    print(line)


if __name__ == "__main__":
    main()
