#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing.py    Flat timing of a level and its blocks, by mode and corner
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SUMMARY = re.compile(r"^FLAT (\S+) (\S+) setup (\S+) tns (\S+) hold (\S+) tns (\S+)((?: skew_\S+ \S+)+)$")


def fail(message):
    print(f"FLAT TIMING FAIL: {message}")
    sys.exit(1)


def existing(path, what):
    if not Path(path).is_file():
        fail(f"missing {path} ({what})")
    return str(Path(path).resolve())


def pairs(items, what):
    found = {}
    for item in items:
        name, _, value = item.partition("=")
        if not value:
            fail(f"{what} '{item}' is not NAME=VALUE")
        found[name] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="Setup, hold and skew with every block read flat")
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--script", required=True, help="flat_timing.tcl")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=FOLDER",
                        help="sign-off output folder of a hardened block")
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--libs", action="append", nargs="+", required=True, metavar=("CORNER", "LIB"),
                        help="a corner's name, as in the sign-off parasitics, then its libraries")
    parser.add_argument("--skew-clocks", action="append", required=True, metavar="MODE=CLOCK+CLOCK,CLOCK",
                        help="clock groups whose sinks share one skew limit")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff = Path(args.signoff)
    netlists = [existing(signoff / "layout" / "final.v", f"final netlist of {args.top}")]
    blocks = pairs(args.block, "--block")
    modes = pairs(args.mode, "--mode")
    skew_clocks = pairs(args.skew_clocks, "--skew-clocks")
    corners = {entry[0]: [existing(lib, "library") for lib in entry[1:]] for entry in args.libs}

    # Instances of each block in the level's netlist
    text = Path(netlists[0]).read_text()
    instances = {}
    for module, folder in blocks.items():
        netlists.append(existing(Path(folder) / "layout" / "final.v", f"final netlist of {module}"))
        instances[module] = re.findall(rf"^\s*{re.escape(module)}\s+\\?(\S+)\s*\(", text, re.M)
        if not instances[module]:
            fail(f"no instance of {module} in {netlists[0]}")
        print(f"{module}: {' '.join(instances[module])}")

    results = []
    failed = False
    for mode, sdc in modes.items():
        if mode not in skew_clocks:
            fail(f"no --skew-clocks for mode {mode}")
        for corner, libs in corners.items():
            block_spefs = []
            for module, folder in blocks.items():
                spef = existing(Path(folder) / "parasitics" / f"{corner}.spef", f"parasitics of {module}")
                block_spefs += [item for instance in instances[module] for item in (instance, spef)]
            out = Path(args.out) / mode / corner
            out.mkdir(parents=True, exist_ok=True)
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=args.top, FLAT_OUT=str(out),
                               FLAT_MAX_SKEW=str(args.max_skew), FLAT_LIBS=" ".join(libs),
                               FLAT_NETLISTS=" ".join(netlists),
                               FLAT_SPEF=existing(signoff / "parasitics" / f"{corner}.spef", f"parasitics of {args.top}"),
                               FLAT_BLOCK_SPEFS=" ".join(block_spefs), FLAT_SDC=existing(sdc, "constraints"),
                               FLAT_SKEW_CLOCKS=" ".join(skew_clocks[mode].split(",")))
            environment.pop("SCAN_ENABLE_FREE", None)
            log = out / "flat.log"
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(args.tool) + [str(Path(args.script).resolve())], env=environment,
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            lines = log.read_text().splitlines()
            summary = [match for match in map(SUMMARY.match, lines) if match]
            verdicts = [line for line in lines if line.startswith("FLAT TIMING")]
            if len(summary) != 1 or not verdicts:
                print("\n".join(lines[-15:]))
                fail(f"{mode} {corner}: no result in {log} (exit {status})")
            results.append(summary[0].groups())
            print(verdicts[-1])
            if status != 0 or not verdicts[-1].startswith("FLAT TIMING PASS"):
                failed = True

    print(f"\n{'mode':6s} {'corner':6s} {'setup ps':>9s} {'TNS':>9s} {'hold ps':>9s} {'TNS':>9s}  skew ps")
    for mode, corner, setup, setup_tns, hold, hold_tns, skews in results:
        print(f"{mode:6s} {corner:6s} {float(setup):9.2f} {float(setup_tns):9.2f} {float(hold):9.2f} "
              f"{float(hold_tns):9.2f}  {skews.strip().replace('skew_', '')}")
    if failed:
        fail("negative slack or skew above the limit, see the table")
    print(f"FLAT TIMING PASS: {len(results)} runs, every slack positive, skew at most {args.max_skew} ps")


if __name__ == "__main__":
    main()
