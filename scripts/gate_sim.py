#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_sim.py    Top bench on the final netlists of both levels
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCH_PASS = re.compile(r"^BENCH PASS$")
BENCH_FAIL = re.compile(r"^BENCH (FAIL|ERROR)")
BENCH_RUN = re.compile(r"^run \S+: .*, (\d+) cycles$")
LATENCY = re.compile(r"^(\S+)\s+([0-9.]+)\s+(\d+)$")


def fail(message):
    print(f"GATESIM FAIL: {message}")
    sys.exit(1)


def existing(path, what):
    if not Path(path).is_file():
        fail(f"missing {what} {path}")
    return str(Path(path).resolve())


def fill(template, **fields):
    words = shlex.split(template)
    for name in fields:
        if not any("{" + name + "}" in word for word in words):
            fail(f"command '{template}' lacks {{{name}}}")
    return [word.format(**fields) for word in words]


# ======================================================================
# Netlists and delays
# ======================================================================

def map_cells(text, cell_map):
    pattern, replacement = cell_map
    return re.sub(pattern, replacement, text)


def prepare_netlists(args, out):
    top_text = Path(existing(args.netlist, "netlist")).read_text()
    routed = f"{args.top}_routed"
    top_text, count = re.subn(rf"^module {args.top}\b", f"module {routed}", top_text, flags=re.M)
    if count != 1:
        fail(f"module {args.top} not found once in {args.netlist}")
    netlists = []
    for module, (netlist, _) in args.blocks.items():
        if not re.search(rf"^\s*{module}\s+\S+\s*\(", top_text, flags=re.M):
            fail(f"no instance of {module} in {args.netlist}")
        text = Path(existing(netlist, "netlist")).read_text()
        path = out / f"{module}.v"
        path.write_text(map_cells(text, args.cell_map))
        netlists.append(str(path))
    path = out / f"{args.top}.v"
    path.write_text(map_cells(top_text, args.cell_map))
    netlists.append(str(path))
    return netlists


def block_spefs(args):
    text = Path(args.netlist).read_text()
    pairs = []
    for module, (_, spef) in args.blocks.items():
        for instance in re.findall(rf"^\s*{module}\s+(\S+)\s*\(", text, flags=re.M):
            pairs += [instance, existing(spef, "parasitics")]
    return pairs


def write_delays(args, corner, out):
    side, libraries = args.corners[corner]
    sdf = out / f"{corner}.sdf"
    latency = out / f"{corner}.latency"
    log = out / f"{corner}_sdf.log"
    netlists = [existing(args.netlist, "netlist")] + [existing(n, "netlist") for n, _ in args.blocks.values()]
    environment = dict(os.environ, SDF_LIBS=" ".join(existing(lib, "library") for lib in libraries),
                       SDF_NETLISTS=" ".join(netlists), SDF_TOP=args.top,
                       SDF_SPEF=existing(args.spef, "parasitics"), SDF_BLOCK_SPEFS=" ".join(block_spefs(args)),
                       SDF_OUT=str(sdf) + ".raw", SDF_SIDE=side, SDF_LATENCY=str(latency))
    command = shlex.split(args.sdf_tool) + [existing(args.sdf_script, "script")]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not Path(str(sdf) + ".raw").is_file():
        print("".join(log.read_text().splitlines(keepends=True)[-15:]))
        fail(f"no delays at {corner}, see {log}")

    # Cell types follow the cell models' names
    with open(str(sdf) + ".raw") as source, open(sdf, "w") as target:
        for line in source:
            if "CELLTYPE" in line:
                line = map_cells(line, args.cell_map)
            target.write(line)
    os.remove(str(sdf) + ".raw")

    clocks = {}
    for line in latency.read_text().splitlines():
        match = LATENCY.match(line)
        if not match:
            fail(f"unparsed line in {latency}: {line}")
        clocks[match.group(1)] = float(match.group(2))
    for clock in ("clk", "jtag_tck"):
        if clock not in clocks:
            fail(f"no latency of {clock} in {latency}")
    print(f"delays at {corner} ({side}): clock latency clk {clocks['clk']:.1f} ps, "
          f"jtag_tck {clocks['jtag_tck']:.1f} ps")
    return sdf, clocks


# ======================================================================
# Runs
# ======================================================================

def simulate(args, files, run, delays, out):
    name, corner, plusargs = run
    log = out / f"{name}.{corner}.log"
    report = out / f"{name}.{corner}.violations"
    report.unlink(missing_ok=True)
    command = fill(args.simulator, files=files, top=args.bench_top, cache=out / "cache")
    plusargs = plusargs + [f"+period_ns={args.period_ns}", "+print_resets"]
    if corner == "none":
        command += shlex.split(args.no_delays)
    else:
        sdf, clocks = delays[corner]
        command += fill(args.delays, side=args.corners[corner][0], scope=args.scope, sdf=sdf,
                        macros=",".join(args.macros), report=report)
        plusargs += [f"+clk_latency_ps={clocks['clk']}", f"+tck_latency_ps={clocks['jtag_tck']}",
                     f"+settle_ps={args.settle_ps}", f"+tck_lead_ps={round(clocks['clk'] - clocks['jtag_tck'])}"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command + plusargs) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command + plusargs, stdout=handle, stderr=subprocess.STDOUT, cwd=args.root,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - start

    lines = log.read_text().splitlines()
    passes = [line for line in lines if BENCH_PASS.match(line)]
    fails = [line for line in lines if BENCH_FAIL.match(line)]
    cycles = [m.group(1) for m in map(BENCH_RUN.match, lines) if m]
    problems = []
    if status != 0:
        problems.append(f"simulator ended with {status}")
    if fails:
        problems.append(fails[0])
    if len(passes) != 1:
        problems.append("no BENCH PASS line")
    if corner != "none":
        check = fill(args.annotation_check, log=log)
        if subprocess.run(check, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode != 0:
            problems.append("delays not annotated to every cell")
    # Timing-check violations, one row each below a header row
    violations = []
    if report.is_file():
        rows = [line.split("\t") for line in report.read_text().splitlines()[1:] if line.strip()]
        violations = sorted({(row[1], row[3]) for row in rows if len(row) > 3})
        violations = (len(rows), violations)
    else:
        violations = (0, [])
    return name, corner, problems, cycles[-1] if cycles else "?", violations, seconds, log


def main():
    parser = argparse.ArgumentParser(description="Top bench on the final netlists of both levels")
    parser.add_argument("--root", required=True, help="folder the bench runs in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--spef", required=True, help="parasitics of the top")
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST:SPEF of a hardened block")
    parser.add_argument("--corner", action="append", nargs="+", default=[],
                        help="NAME SIDE LIBRARY..., SIDE max or min")
    parser.add_argument("--cell-map", nargs=2, required=True, metavar=("PATTERN", "REPLACEMENT"),
                        help="cell names of the netlist to those of the cell models")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--macros", nargs="+", required=True, help="macro modules, timed at their pins")
    parser.add_argument("--bench", nargs="+", required=True, help="wrapper and bench sources")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--scope", required=True, help="instance of the routed top in the bench")
    parser.add_argument("--run", action="append", nargs="+", required=True, help="NAME CORNER PLUSARG...")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {cache}")
    parser.add_argument("--delays", required=True, help="options with {side}, {scope}, {sdf}, {macros} and {report}")
    parser.add_argument("--no-delays", required=True, help="options of a run without delays")
    parser.add_argument("--annotation-check", required=True, help="command on {log}, 0 when every cell is timed")
    parser.add_argument("--sdf-tool", required=True, help="timing tool running a Tcl script")
    parser.add_argument("--sdf-script", required=True)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--settle-ps", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds a run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "runs.txt").unlink(missing_ok=True)
    args.blocks = {}
    for item in args.block:
        module, _, paths = item.partition("=")
        netlist, _, spef = paths.partition(":")
        if not module or not netlist or not spef:
            fail(f"block {item} is not MODULE=NETLIST:SPEF")
        args.blocks[module] = (netlist, spef)
    args.corners = {}
    for item in args.corner:
        if len(item) < 3 or item[1] not in ("max", "min"):
            fail(f"corner {' '.join(item)} is not NAME max|min LIBRARY...")
        args.corners[item[0]] = (item[1], item[2:])
    runs = []
    for item in args.run:
        if len(item) < 3 or (item[1] != "none" and item[1] not in args.corners):
            fail(f"run {' '.join(item)} is not NAME CORNER PLUSARG..., with a known corner or none")
        runs.append((item[0], item[1], item[2:]))

    # Sources
    netlists = prepare_netlists(args, out)
    sources = [existing(path, "model") for path in args.models] + netlists + \
              [existing(path, "bench source") for path in args.bench]
    files = out / "files.f"
    files.write_text("".join(f"{path}\n" for path in sources))

    delays = {}
    for corner in sorted({corner for _, corner, _ in runs if corner != "none"}):
        delays[corner] = write_delays(args, corner, out)

    # Longest runs first
    order = sorted(runs, key=lambda run: run[1] == "none")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: simulate(args, files, run, delays, out), order))

    # Runs with delays, for the sort of their misses
    manifest = out / "runs.txt"
    manifest.write_text("".join(f"{name} {corner} {log} {out / f'{name}.{corner}.violations'}\n"
                                for name, corner, _, _, _, _, log in results if corner != "none"))

    failed = 0
    for name, corner, problems, cycles, violations, seconds, log in results:
        timing = "no delays" if corner == "none" else f"delays at {corner}, {violations[0]} timing-check violations"
        for instance, check in violations[1][:8]:
            print(f"  {name} {corner}: {check} violated at {instance}")
        if problems:
            failed += 1
            print(f"GATESIM FAIL {name} {corner}: {'; '.join(problems)} ({log})")
        else:
            print(f"GATESIM PASS {name} {corner}: BENCH PASS, {cycles} cycles, {timing}, {seconds:.0f} s")
    if failed:
        fail(f"{failed} of {len(results)} runs")
    print(f"GATESIM PASS: {len(results)} runs of {args.bench_top} on the final netlists")


if __name__ == "__main__":
    main()
