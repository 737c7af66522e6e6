#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gatesim_misses.py    Timing-check misses of the gate runs by cause
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

RESET_EDGE = re.compile(r"^RESET EDGE (\S+) (rise|fall) (\d+) ps$")
BIT_INDEX = re.compile(r"\[\d+\]")


def fail(message):
    print(f"MISSES FAIL: {message}")
    sys.exit(1)


def read_text(path, what):
    if not Path(path).is_file():
        fail(f"missing {what} {path}")
    return Path(path).read_text()


# ======================================================================
# Inputs
# ======================================================================

def read_allowed(path):
    windows = {}
    stages = {}
    starts = {}
    for number, line in enumerate(read_text(path, "list of allowed misses").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "window" and len(words) > 4 and words[2] in ("rise", "fall") and words[3].isdigit():
            windows[(words[1], words[2])] = int(words[3])
        elif words[0] == "stage" and len(words) > 2:
            stages[words[1]] = " ".join(words[2:])
        elif words[0] == "start" and len(words) > 3 and words[2].isdigit():
            starts[words[1]] = int(words[2])
        else:
            fail(f"unparsed line {number} of {path} (window RESET rise|fall PS REASON, stage REGISTER REASON, "
                 f"or start REGISTER PS REASON): {line}")
    if not windows and not stages:
        fail(f"nothing allowed in {path}")
    return windows, stages, starts


def read_runs(path):
    runs = []
    for line in read_text(path, "list of runs").splitlines():
        words = line.split()
        if len(words) != 4:
            fail(f"unparsed line in {path}: {line}")
        runs.append(tuple(words))
    if not runs:
        fail(f"no run with delays in {path}")
    return runs


def read_edges(log):
    edges = []
    for line in read_text(log, "log").splitlines():
        if line.startswith("RESET EDGE"):
            match = RESET_EDGE.match(line)
            if not match:
                fail(f"unparsed line in {log}: {line}")
            edges.append((int(match.group(3)), match.group(1), match.group(2)))
    if not edges:
        fail(f"no reset edges in {log}, so the run was made without +print_resets")
    return sorted(edges)


def read_misses(report, scope):
    lines = read_text(report, "timing-check report").splitlines()
    header = lines[0].split("\t") if lines else []
    for column in ("t", "instance", "check"):
        if column not in header:
            fail(f"no column {column} in the header of {report}")
    misses = []
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split("\t")
        row = dict(zip(header, fields))
        if len(fields) != len(header) or not row["t"].isdigit():
            fail(f"unparsed line in {report}: {line}")
        instance = row["instance"]
        if instance.startswith(scope + "."):
            instance = instance[len(scope) + 1:]
        misses.append((int(row["t"]), instance, row["check"]))
    return misses


# ======================================================================
# Sort
# ======================================================================

def register_of(instance):
    # Synthesis adds the cell kind after a dollar sign to each register
    return instance.split("$")[0]


def first_stage(register, stages):
    for pattern in stages:
        if fnmatchcase(register, pattern):
            return pattern
    return None


def reset_cause(time, edges, windows):
    best = None
    for edge_time, reset, edge in edges:
        if edge_time > time:
            break
        window = windows.get((reset, edge))
        if window is not None and time - edge_time <= window:
            best = (reset, edge, time - edge_time, edge_time)
    return best


def main():
    parser = argparse.ArgumentParser(description="Timing-check misses of the gate runs by cause")
    parser.add_argument("--runs", required=True, help="NAME CORNER LOG REPORT a line, as the gate runs list them")
    parser.add_argument("--allowed", required=True, help="windows after reset edges and synchronizer first stages")
    parser.add_argument("--scope", required=True, help="instance of the routed top in the bench")
    parser.add_argument("--show", type=int, default=20, help="misses listed outside the windows")
    args = parser.parse_args()

    windows, stages, starts = read_allowed(args.allowed)
    runs = read_runs(args.runs)

    classes = defaultdict(lambda: {"count": 0, "runs": Counter(), "registers": Counter(), "delays": []})
    at_stages = Counter()
    at_start = Counter()
    outside = []
    total = 0
    for name, corner, log, report in runs:
        edges = read_edges(log)
        misses = read_misses(report, args.scope)
        run = f"{name} {corner}"
        sorted_here = Counter()
        for time, instance, check in misses:
            register = register_of(instance)
            stage = first_stage(register, stages)
            cause = reset_cause(time, edges, windows)
            start = next((pattern for pattern, limit in starts.items()
                          if fnmatchcase(register.split(".")[-1], pattern) and time <= limit), None)
            if start:
                at_start[(start, run)] += 1
                sorted_here["at the start"] += 1
            elif stage:
                at_stages[(stage, run, check)] += 1
                sorted_here["first stage"] += 1
            elif cause:
                reset, edge, delay, _ = cause
                entry = classes[(reset, edge)]
                entry["count"] += 1
                entry["runs"][run] += 1
                entry["registers"][BIT_INDEX.sub("[*]", register)] += 1
                entry["delays"].append(delay)
                sorted_here[f"{reset} {edge}"] += 1
            else:
                previous = [edge for edge in edges if edge[0] <= time]
                after = f"{time - previous[-1][0]} ps after {previous[-1][1]} {previous[-1][2]}" if previous \
                    else "before any reset edge"
                outside.append(f"{run}: {check} at {instance}, {time} ps, {after}")
                sorted_here["outside"] += 1
        total += len(misses)
        falls = sum(1 for _, _, edge in edges if edge == "fall")
        print(f"{run}: {len(misses)} misses, {len(edges)} reset edges ({falls} falls)"
              + "".join(f", {count} {what}" for what, count in sorted(sorted_here.items())))

    # Misses after reset edges
    print()
    print(f"{'After':<22} {'Window':>8} {'Misses':>7} {'Runs':>5} {'Delay from the edge':>20}")
    for (reset, edge), entry in sorted(classes.items()):
        delays = entry["delays"]
        print(f"{reset + ' ' + edge:<22} {windows[(reset, edge)]:>5} ps {entry['count']:>7} {len(entry['runs']):>5} "
              f"{min(delays):>8} to {max(delays):>4} ps")
        for register, count in entry["registers"].most_common(8):
            print(f"    {count:>5}  {register}")
        for run, count in sorted(entry["runs"].items()):
            print(f"    {count:>5}  in {run}")

    # Misses at synchronizer first stages
    print()
    print(f"{'First stage':<44} {'Run':<20} {'Check':<8} {'Misses':>6}")
    for (stage, run, check), count in sorted(at_stages.items()):
        print(f"{stage:<44} {run:<20} {check:<8} {count:>6}")
    if not at_stages:
        print("none")

    # Misses at the start of a run
    print()
    print(f"{'At the start':<44} {'Run':<20} {'Misses':>6}")
    for (pattern, run), count in sorted(at_start.items()):
        print(f"{pattern + ' within ' + str(starts[pattern]) + ' ps':<44} {run:<20} {count:>6}")
    if not at_start:
        print("none")

    print()
    reset_total = sum(entry["count"] for entry in classes.values())
    stage_total = sum(at_stages.values())
    start_total = sum(at_start.values())
    if outside:
        for line in outside[:args.show]:
            print(f"  outside: {line}")
        fail(f"{len(outside)} of {total} misses in {len(runs)} runs neither within a window after a reset edge, "
             f"nor at a listed synchronizer first stage, nor at a listed register at the start")
    print(f"MISSES PASS: {total} misses in {len(runs)} runs, {reset_total} within a window after a reset edge, "
          f"{stage_total} at synchronizer first stages, {start_total} at tied spare registers at the start")


if __name__ == "__main__":
    main()
