#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------

TARGETS = {
    "miu_slice": {
        "utilization": 0.54,
        "utilization_tolerance": 0.03,
        "aspect": (0.95, 1.05),
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "chains": 4,
        "south": ["scan_*", "test_mode"],
        "macro_groups": 4,
        "macros_flush": True,
        "channel_masters": None,
    },
    "jubbah_miu": {
        "utilization": None,
        "utilization_tolerance": None,
        "aspect": (1.9, 2.1),
        "top_layer": "M7",
        "supply_pin_layer": None,
        "chains": 4,
        "north": ["req_*", "wr_*", "rd_*", "wrc_*"],
        "macro_groups": None,
        "macros_flush": False,
        "channel_masters": ["miu_slice"],
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MIN_ROW_UM = 14.0
MAX_CHANNEL_UM = 12.0


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["width"], masters[name]["height"] = float(words[1]), float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and pin and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in box.groups())
    design["rows"] = [tuple(int(value) for value in row) for row in
                      re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = {"master": master, "status": status,
                                          "x": int(x) if x else None, "y": int(y) if y else None,
                                          "orient": orient}
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[unescape(name.group(1))] = {"layer": layer.group(1) if layer else None,
                                         "x": int(place.group(1)) if place else None,
                                         "y": int(place.group(2)) if place else None,
                                         "use": use.group(1) if use else "SIGNAL"}
    design["pins"] = pins

    nets = {}
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (match.group(1) if match else "").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        layers = re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", entry)
        nets[unescape(name.group(1))] = {"pins": [(unescape(a), b) for a, b in connections], "layers": layers}
    design["nets"] = nets

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", special.group(1) if special else ""))
    design["mfg_grid"] = None
    return design


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------

def placed_box(component, master, units):
    width = round(master["width"] * units)
    height = round(master["height"] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(master, orient):
    # Which side of the placed macro holds its signal pins
    xs = [rect[0] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not xs:
        return None
    side = "west" if sum(xs) / len(xs) < master["width"] / 2 else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def core_of(design):
    rows = design["rows"]
    xs = [row[0] for row in rows] + [row[0] + row[2] * row[4] for row in rows]
    ys = [row[1] for row in rows]
    return min(xs), min(ys), max(xs), max(ys)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []
        self.lines = []

    def check(self, good, text):
        (self.lines if good else self.faults).append(("ok   " if good else "FAIL ") + text)


def check_outline(report, design, masters, target, settings, core):
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    low, high = target["aspect"]
    report.check(low <= width / height <= high,
                 f"outline {width:.2f} x {height:.2f} um, aspect {width / height:.3f} within {low} to {high}")

    row_height = max(masters[c["master"]]["height"] for c in design["components"].values()
                     if masters.get(c["master"], {}).get("class") == "CORE WELLTAP")
    core_box = (core[0], core[1], core[2], core[3] + round(row_height * units))
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1]) / units ** 2
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.check(False, f"master {component['master']} has no LEF")
            continue
        if master["class"].startswith("CORE SPACER"):
            continue
        used += master["width"] * master["height"]
    utilization = used / core_area
    if target["utilization"] is not None:
        tolerance = target["utilization_tolerance"]
        report.check(abs(utilization - target["utilization"]) <= tolerance,
                     f"utilization {100 * utilization:.1f}% (cells, taps and macros over the core), "
                     f"target {100 * target['utilization']:.0f}% +- {100 * tolerance:.0f}")
    return core_box


def check_macros(report, design, masters, target, settings, core_box):
    units = design["units"]
    grid = round(float(settings.get("MANUFACTURING_GRID", "0.001")) * units)
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    if not macros:
        report.check(target["macro_groups"] is None, "macros: none placed")
        return []
    boxes = {}
    for name, component in macros.items():
        master = masters[component["master"]]
        box = placed_box(component, master, units)
        boxes[name] = box
        report.check(component["status"] in ("FIXED", "FIRM", "COVER"), f"macro {name} is fixed ({component['status']})")
        report.check(box[0] % grid == 0 and box[1] % grid == 0, f"macro {name} on the manufacturing grid")
        inside = core_box[0] <= box[0] and core_box[1] <= box[1] and box[2] <= core_box[2] and box[3] <= core_box[3]
        report.check(inside, f"macro {name} inside the core")

    # Flush with the core edge: every macro on the south edge, the
    # outermost ones on the west and east edges
    ordered = sorted(boxes.items(), key=lambda item: item[1][0])
    if target["macros_flush"]:
        report.check(all(box[1] == core_box[1] for box in boxes.values()), "macros flush with the south core edge")
        report.check(ordered[0][1][0] == core_box[0] and ordered[-1][1][2] == core_box[2],
                     "outer macros flush with the west and east core edges")

    # Channels beside and between the hardened blocks of a row
    if target["channel_masters"]:
        blocks = sorted(box for name, box in boxes.items() if macros[name]["master"] in target["channel_masters"])
        if blocks:
            gaps = [blocks[0][0] - core_box[0], core_box[2] - blocks[-1][2], min(box[1] for box in blocks) - core_box[1]]
            gaps += [right[0] - left[2] for left, right in zip(blocks, blocks[1:])]
            widest = max(gaps) / units
            report.check(widest <= MAX_CHANNEL_UM, f"channels beside and between {len(blocks)} blocks at most "
                         f"{MAX_CHANNEL_UM} um (widest {widest:.2f})")

    # Mirrored pairs: pins face a logic column, and the middle two
    # stand back to back
    if target["macro_groups"]:
        if len(ordered) != target["macro_groups"]:
            report.check(False, f"{len(ordered)} macros, the plan has {target['macro_groups']}")
        else:
            sides = [pin_edge(masters[macros[name]["master"]], macros[name]["orient"]) for name, _ in ordered]
            report.check(sides == ["east", "west", "east", "west"],
                         f"macro pin edges west to east {sides} face the two logic columns")
            report.check(ordered[1][1][2] == ordered[2][1][0], "middle macros back to back")
            for left, right in ((0, 1), (2, 3)):
                gap = (ordered[right][1][0] - ordered[left][1][2]) / units
                report.check(gap >= MIN_ROW_UM, f"logic column between macros {left} and {right} is {gap:.2f} um")

    # Keep-outs: no row and no cell within the macro halo
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * units)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * units)
    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        master = masters.get(component["master"])
        if master is None:
            continue
        box = placed_box(component, master, units)
        for halo in halos:
            if box[0] < halo[2] and halo[0] < box[2] and box[1] < halo[3] and halo[1] < box[3]:
                intruders.append(name)
                break
    report.check(not intruders, f"keep-outs of {halo_x / units} x {halo_y / units} um around macros clear"
                 + (f", {len(intruders)} cells inside, such as {intruders[0]}" if intruders else ""))
    short = [row for row in design["rows"] if row[2] * row[4] < MIN_ROW_UM * units]
    report.check(not short, f"no row under {MIN_ROW_UM} um" + (f", {len(short)} found" if short else ""))
    return list(boxes.values())


def check_pins(report, design, target, pin_order_file):
    units = design["units"]
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signals.items() if pin["x"] is None]
    report.check(not unplaced, f"all {len(signals)} signal pins placed")

    def edge(pin):
        distances = {"north": die[3] - pin["y"], "south": pin["y"] - die[1],
                     "west": pin["x"] - die[0], "east": die[2] - pin["x"]}
        return min(distances, key=distances.get)

    def port(name):
        return re.sub(r"\[\d+\]$", "", name)

    wrong = []
    for name, pin in signals.items():
        if pin["x"] is None:
            continue
        if "south" in target:
            wanted = "south" if any(fnmatch.fnmatch(port(name), p) for p in target["south"]) else "north"
        else:
            wanted = "north" if any(fnmatch.fnmatch(port(name), p) for p in target["north"]) else "south"
        if edge(pin) != wanted:
            wrong.append(f"{name} on {edge(pin)}")
    report.check(not wrong, "pins on their edges" + (f", {len(wrong)} not, such as {wrong[0]}" if wrong else ""))

    if pin_order_file:
        wanted = [line.split("#")[0].strip() for line in Path(pin_order_file).read_text().splitlines()]
        wanted = [name for name in wanted if name]
        north = sorted((pin["x"], name) for name, pin in signals.items()
                       if pin["x"] is not None and edge(pin) == "north")
        found = [name for _, name in north]
        report.check(found == wanted, f"north pin order matches {pin_order_file} ({len(wanted)} pins)"
                     + ("" if found == wanted else f", first difference at position "
                        f"{next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))}"))


def check_scan(report, design, masters, target, settings):
    drivers = {}
    loads = {}
    for net, data in design["nets"].items():
        for instance, pin in data["pins"]:
            loads.setdefault(net, []).append((instance, pin))
            drivers.setdefault((instance, pin), net)
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    sync_patterns = settings.get("SCAN_SYNC_FIRST_STAGE", "").split()
    components = design["components"]

    # Port buffers, and buffers or inverter pairs that repair puts on a
    # link, stand between the flops of a chain
    def reached(net, depth=0):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("port", pin))
            elif instance in scan_flops and pin == "SI":
                found.append(("flop", instance))
            elif depth < 24 and components.get(instance, {}).get("master", "").startswith(("BUF", "HB", "INV")) and pin == "A":
                found += reached(drivers.get((instance, "Y")), depth + 1)
        return found

    chains = []
    seen = set()
    index = 0
    while f"scan_in[{index}]" in design["pins"]:
        starts = [flop for kind, flop in reached(drivers.get(("PIN", f"scan_in[{index}]"))) if kind == "flop"]
        length = 0
        last = None
        ended = False
        flop = starts[0] if len(starts) == 1 else None
        while flop is not None and flop not in seen:
            seen.add(flop)
            last = flop
            length += 1
            sinks = reached(drivers.get((flop, "QN")))
            if ("port", f"scan_out[{index}]") in sinks:
                ended = True
                break
            following = [name for kind, name in sinks if kind == "flop"]
            flop = following[0] if len(following) == 1 else None
        chains.append((index, length, ended, last))
        index += 1
    complete = [chain for chain in chains if chain[2]]
    report.check(len(complete) == target["chains"],
                 f"{len(complete)} complete scan chains of {target['chains']}, lengths {[c[1] for c in chains]}")
    missing = scan_flops - seen
    report.check(not missing, f"every scan flop on a chain" + (f", {len(missing)} not" if missing else ""))
    bad_ends = [c for c in complete if c[3] and any(fnmatch.fnmatch(c[3], p) for p in sync_patterns)]
    report.check(not bad_ends, "no chain ends on a synchronizer's first stage")
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    plain = [name for name, c in design["components"].items()
             if c["master"].startswith("DFF") and not any(fnmatch.fnmatch(name, p) for p in excluded)]
    report.check(not plain, "no flop without scan" + (f", {len(plain)} found, such as {plain[0]}" if plain else ""))


def check_layers(report, design, target, settings):
    top = target["top_layer"]
    limit = LAYERS.index(top)
    setting = settings.get("MAX_ROUTING_LAYER", "")
    report.check(setting in LAYERS and LAYERS.index(setting) <= limit,
                 f"MAX_ROUTING_LAYER {setting or 'unset'} at most {top}")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > limit]
    report.check(not high_pins, f"signal pins at most {top}")
    high_wires = [name for name, net in design["nets"].items() if any(LAYERS.index(layer) > limit for layer in net["layers"])]
    report.check(not high_wires, f"signal wires at most {top}")
    if target["supply_pin_layer"]:
        supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
        report.check(supply == {target["supply_pin_layer"]}, f"supply pins on {target['supply_pin_layer']} ({sorted(supply)})")
        above = [layer for layer in design["supply_layers"] if LAYERS.index(layer) > LAYERS.index(target["supply_pin_layer"])]
        report.check(not above, f"supply grid ends at {target['supply_pin_layer']}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--config", action="append", required=True, help="settings, later files override")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-order-file", default="")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_settings(args.config)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()

    core = core_of(design)
    core_box = check_outline(report, design, masters, target, settings, core)
    check_macros(report, design, masters, target, settings, core_box)
    check_pins(report, design, target, args.pin_order_file)
    check_scan(report, design, masters, target, settings)
    check_layers(report, design, target, settings)

    for line in report.lines + report.faults:
        print(line)
    if report.faults:
        print(f"check_floorplan: {len(report.faults)} of {len(report.lines) + len(report.faults)} checks failed")
        return 1
    print(f"check_floorplan: all {len(report.lines)} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
