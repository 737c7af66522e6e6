#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_current_balance.py    Top supply current against slices and logic
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")

SLICE_TOLERANCE   = 0.001
LOG_TOLERANCE     = 0.005
BALANCE_TOLERANCE = 0.02
SOURCE_TOLERANCE  = 0.001

# Quoted list items of the analysis script, each followed by a space or
# by the closing bracket of the list
ITEM = re.compile(r'"((?:[^"\\]|\\.)*)"( |\]$)')
ESCAPE = re.compile(r"\\(.)")
PLAIN_ESCAPES = set('[]$\\"{}')
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
SOURCES = re.compile(r"set ::so::sources \[list(?: " + SOURCE.pattern + r")*\]")

LOG_FIGURES = {
    "net":    re.compile(r"^Net\s*:\s*(\S+)$"),
    "power":  re.compile(r"^Total power\s*:\s*(\S+) W$"),
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+) V$"),
}
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: unparsed number {text[:40]!r}") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: non-finite number {text[:40]!r}")
    return value


def lines_of(path):
    if not Path(path).is_file():
        raise Unreadable(f"missing file {path}")
    return Path(path).read_text().splitlines()


def relative(value, reference):
    if reference == 0:
        return math.inf if value else 0.0
    return abs(value - reference) / abs(reference)


# ----------------------------------------------------------------------
# Analysis script: power list, supply and sources
# ----------------------------------------------------------------------

def unescape(text, where):
    def plain(match):
        if match.group(1) not in PLAIN_ESCAPES:
            raise Unreadable(f"{where}: unexpected escape \\{match.group(1)} in {text[:60]!r}")
        return match.group(1)
    return ESCAPE.sub(plain, text)


def parse_watts(line, where):
    body = line[len("set ::so::watts [list "):]
    items = []
    position = 0
    while position < len(body):
        match = ITEM.match(body, position)
        if not match:
            raise Unreadable(f"{where}: unparsed power list near character {position}: {body[position:position + 60]!r}")
        items.append(match.group(1))
        position = match.end()
    if len(items) % 2:
        raise Unreadable(f"{where}: power list has an odd count of {len(items)} items")

    watts = {}
    for name, text in zip(items[0::2], items[1::2]):
        name = unescape(name, where)
        value = number(text, f"{where} {name}")
        if value < 0:
            raise Unreadable(f"{where}: negative power {value} for {name}")
        if name in watts:
            raise Unreadable(f"{where}: {name} is listed twice, and the analysis keeps only the last")
        watts[name] = value
    return watts


def read_script(path):
    found = {}
    for line in lines_of(path):
        for key in ("volts", "watts", "sources"):
            if line.startswith(f"set ::so::{key} "):
                if key in found:
                    raise Unreadable(f"{path}: ::so::{key} is set twice")
                found[key] = line
    for key in ("volts", "watts"):
        if key not in found:
            raise Unreadable(f"{path}: no line sets ::so::{key}")

    volts = re.fullmatch(r'set ::so::volts "([^"]+)"', found["volts"])
    if not volts:
        raise Unreadable(f"{path}: unparsed line {found['volts'][:80]!r}")
    script = {"volts": number(volts.group(1), f"{path} ::so::volts")}
    if not found["watts"].startswith("set ::so::watts [list "):
        raise Unreadable(f"{path}: unparsed line {found['watts'][:80]!r}")
    script["watts"] = parse_watts(found["watts"], path)

    script["sources"] = None
    if "sources" in found:
        if not SOURCES.fullmatch(found["sources"]):
            raise Unreadable(f"{path}: unparsed line {found['sources'][:80]!r}")
        script["sources"] = [(layer, *map(int, box)) for layer, *box in SOURCE.findall(found["sources"])]
    return script


# ----------------------------------------------------------------------
# Analysis log, power report and configuration
# ----------------------------------------------------------------------

def read_log(path, rail):
    figures = {}
    finished = False
    for line in lines_of(path):
        line = line.strip()
        finished |= line == "SCRIPT FINISHED"
        for key, pattern in LOG_FIGURES.items():
            match = pattern.match(line)
            if match:
                if figures.get(key, match.group(1)) != match.group(1):
                    raise Unreadable(f"{path}: two '{line.split(':')[0].strip()}' lines that differ")
                figures[key] = match.group(1)
        if line.startswith(("Total power", "Supply voltage")) and not any(p.match(line) for p in LOG_FIGURES.values()):
            raise Unreadable(f"{path}: unparsed line {line!r}")
    for key, label in (("net", "Net"), ("power", "Total power"), ("supply", "Supply voltage")):
        if key not in figures:
            raise Unreadable(f"{path}: no '{label}' line")
    if not finished:
        raise Unreadable(f"{path}: the analysis did not finish")
    if figures["net"] != rail:
        raise Unreadable(f"{path}: analysis of net {figures['net']}, not {rail}")
    return number(figures["power"], f"{path} total power"), number(figures["supply"], f"{path} supply voltage")


def read_instances(path):
    lines = lines_of(path)
    if not lines:
        raise Unreadable(f"{path}: empty")
    columns = lines[0].split("\t")
    for column in ("instance", "cell", "total_w"):
        if column not in columns:
            raise Unreadable(f"{path}: no column {column}")
    name_at, cell_at, total_at = (columns.index(column) for column in ("instance", "cell", "total_w"))
    instances = {}
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unreadable(f"{path} line {count}: unparsed line with {len(fields)} of {len(columns)} fields")
        name = fields[name_at]
        if name in instances:
            raise Unreadable(f"{path} line {count}: instance {name} reported twice")
        instances[name] = (fields[cell_at], number(fields[total_at], f"{path} line {count}"))
    return instances


def read_macro_adders(path, root):
    if not Path(path).is_file():
        raise Unreadable(f"missing file {path}")
    config = tomllib.loads(Path(path).read_text())
    added = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        added |= read_macro_adders(root / include, root)
    return added


def read_dbu(path):
    with open(path) as text:
        for count, line in enumerate(text):
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                return int(match.group(1))
            if count > 100 or line.startswith("COMPONENTS"):
                break
    raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")


# ----------------------------------------------------------------------
# Current out of the bump sources
# ----------------------------------------------------------------------

# The sources are held at the rail's voltage and every cell only sinks
# current, so no grid node lies beyond a source and every resistor with
# one end inside a source box carries current out of it. The sum over
# those resistors is then the whole current that the analysis drew.
def read_source_current(path, sources, dbu):
    if not Path(path).is_file():
        raise Unreadable(f"missing file {path}")
    bucket = 10.0
    boxes = {}
    for layer, *box in sources:
        x0, y0, x1, y1 = (value / dbu for value in box)
        for column in range(int(x0 // bucket), int(x1 // bucket) + 1):
            for row in range(int(y0 // bucket), int(y1 // bucket) + 1):
                boxes.setdefault((layer, column, row), []).append((x0, y0, x1, y1))
    layers = {layer for layer, *_ in sources}
    margin = 0.5 / dbu

    def inside(layer, x, y):
        for x0, y0, x1, y1 in boxes.get((layer, int(x // bucket), int(y // bucket)), ()):
            if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                return True
        return False

    current = 0.0
    resistors = 0
    with open(path) as text:
        if text.readline().rstrip("\n") != CURRENT_HEADER:
            raise Unreadable(f"{path}: unexpected header")
        for count, line in enumerate(text, start=2):
            fields = line.split(",")
            if len(fields) != 7:
                raise Unreadable(f"{path} line {count}: unparsed line with {len(fields)} fields")
            if fields[0] not in layers and fields[3] not in layers:
                continue
            try:
                ends = (fields[0] in layers and inside(fields[0], float(fields[1]), float(fields[2])),
                        fields[3] in layers and inside(fields[3], float(fields[4]), float(fields[5])))
                amperes = float(fields[6])
            except ValueError:
                raise Unreadable(f"{path} line {count}: unparsed line {line.strip()!r}") from None
            if ends[0] != ends[1]:
                current += amperes
                resistors += 1
    if not resistors:
        raise Unreadable(f"{path}: no resistor leaves a source box")
    return current, resistors


# ----------------------------------------------------------------------
# Balance of one rail
# ----------------------------------------------------------------------

def balance_rail(rail, args, instances, slices, adders, dbu):
    top_script = read_script(args.top / "ir" / f"{rail}.tcl")
    top_log_w, top_log_v = read_log(args.top / "ir" / f"{rail}.log", rail)
    slice_script = read_script(args.slice / "ir" / f"{rail}.tcl")
    slice_log_w, _ = read_log(args.slice / "ir" / f"{rail}.log", rail)

    # Supply of the rail
    volts = top_script["volts"]
    if volts <= 0:
        raise Unreadable(f"{rail}: supply of {volts} V in the analysis script")
    if top_log_v != 0 and relative(top_log_v, volts) > 0.01:
        raise Unreadable(f"{rail}: log supply {top_log_v} V against {volts} V in the analysis script")
    if relative(slice_script["volts"], volts) > 0.01:
        raise Unreadable(f"{rail}: slice analysed at {slice_script['volts']} V, top at {volts} V")

    # Power list against the report
    watts = top_script["watts"]
    unknown = [name for name in watts if name not in instances]
    if unknown:
        raise Unreadable(f"{rail}: {len(unknown)} listed instances are not in the power report, first {unknown[0]}")
    unlisted = [name for name, (cell, total) in instances.items() if name not in watts and total != 0]
    if unlisted:
        raise Unreadable(f"{rail}: {len(unlisted)} instances with power are not in the list, first {unlisted[0]}")
    unlisted_slices = [name for name in slices if name not in watts]
    if unlisted_slices:
        raise Unreadable(f"{rail}: slice {unlisted_slices[0]} is not in the power list")

    # Parts of the total
    slice_w = sum(slice_script["watts"].values())
    macro_w = 0.0
    macro_added = 0.0
    macro_count = 0
    logic_w = 0.0
    logic_count = 0
    for name, (cell, total) in instances.items():
        if name in slices:
            continue
        if cell in adders:
            macro_w += total + adders[cell] * 1e-3
            macro_added += adders[cell]
            macro_count += 1
        else:
            logic_w += total
            logic_count += total != 0
    list_w = sum(watts.values())
    parts_w = len(slices) * slice_w + logic_w + macro_w

    rows = [
        ("analysis total (log)", top_log_w),
        (f"power list ({len(watts)} instances)", list_w),
        *((name, watts[name]) for name in slices),
        ("slice run (list)", slice_w),
        ("slice run (log)", slice_log_w),
        (f"top logic ({logic_count} instances)", logic_w),
        (f"top macros ({macro_count}, {macro_added:.3f} mW added)", macro_w),
        (f"{len(slices)} slices, logic and macros", parts_w),
    ]

    # Checks
    faults = []
    if relative(slice_w, slice_log_w) > LOG_TOLERANCE:
        faults.append(f"slice list {1e3 * slice_w:.3f} mW against its log {1e3 * slice_log_w:.3f} mW")
    for name in slices:
        if relative(watts[name], slice_w) > SLICE_TOLERANCE:
            faults.append(f"{name} {1e3 * watts[name]:.3f} mW against slice run {1e3 * slice_w:.3f} mW")
    if relative(top_log_w, list_w) > LOG_TOLERANCE:
        faults.append(f"log {1e3 * top_log_w:.3f} mW against list {1e3 * list_w:.3f} mW"
                      f" ({100 * relative(top_log_w, list_w):.2f}%)")
    if relative(list_w, parts_w) > BALANCE_TOLERANCE:
        faults.append(f"list {1e3 * list_w:.3f} mW against parts {1e3 * parts_w:.3f} mW"
                      f" ({100 * relative(list_w, parts_w):.2f}%)")

    source_a = None
    if not args.skip_sources:
        if not top_script["sources"]:
            raise Unreadable(f"{rail}: the analysis script sets no sources")
        source_a, resistors = read_source_current(args.top / "ir" / f"{rail}.current.csv", top_script["sources"], dbu)
        rows.append((f"bump sources ({len(top_script['sources'])} boxes, {resistors} resistors)", source_a * volts))
        if relative(source_a, list_w / volts) > SOURCE_TOLERANCE:
            faults.append(f"sources {1e3 * source_a:.3f} mA against list {1e3 * list_w / volts:.3f} mA")

    print(f"{rail} at {volts:.3f} V")
    print(f"  {'figure':48s} {'power_mW':>10s} {'current_mA':>11s}")
    for label, power in rows:
        print(f"  {label:48s} {1e3 * power:10.3f} {1e3 * power / volts:11.3f}")
    for fault in faults:
        print(f"  FAIL {fault}")

    summary = (f"{rail} list {1e3 * list_w / volts:.2f} mA, log {1e3 * top_log_w / volts:.2f} mA,"
               f" parts {len(slices)} x {1e3 * slice_w / volts:.2f} mA + {1e3 * logic_w / volts:.2f} mA logic"
               f" + {1e3 * macro_w / volts:.2f} mA macros = {1e3 * parts_w / volts:.2f} mA")
    if source_a is not None:
        summary += f", sources {1e3 * source_a:.2f} mA"
    return summary, faults


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Supply current of the top's IR analysis against its parts")
    parser.add_argument("--top", required=True, type=Path, help="sign-off output of the top")
    parser.add_argument("--slice", required=True, type=Path, help="sign-off output of the hardened slice")
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration of the top")
    parser.add_argument("--root", type=Path, default=Path.cwd(), help="project root for configuration includes")
    parser.add_argument("--block", default="miu_slice", help="cell of the hardened slice")
    parser.add_argument("--count", type=int, default=4, help="slice instances the top must hold")
    parser.add_argument("--skip-sources", action="store_true", help="leave out the current out of the sources")
    args = parser.parse_args()

    summaries = []
    faults = []
    try:
        instances = read_instances(args.top / "power" / "instances.tsv")
        slices = sorted(name for name, (cell, _) in instances.items() if cell == args.block)
        if len(slices) != args.count:
            raise Unreadable(f"{len(slices)} {args.block} instances in the power report, expected {args.count}")
        adders = read_macro_adders(args.config, args.root)
        dbu = None if args.skip_sources else read_dbu(args.top / "layout" / "final.def")
        for rail in RAILS:
            summary, rail_faults = balance_rail(rail, args, instances, slices, adders, dbu)
            summaries.append(summary)
            faults += [f"{rail} {fault}" for fault in rail_faults]
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        faults.append(str(error))

    if faults:
        print("BALANCE FAIL " + "; ".join(faults + summaries))
        sys.exit(1)
    print("BALANCE PASS " + "; ".join(summaries))


if __name__ == "__main__":
    main()
