#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xprop_sim.py    Four-state run for unknown outputs after reset
# ----------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

LINES = {
    "unknown": re.compile(r"^XPROP UNKNOWN (\S+) = (\S+) at (.+)$"),
    "pass": re.compile(r"^XPROP PASS: (\d+) outputs, (\d+) bits known in (\d+) cycles after reset$"),
    "fail": re.compile(r".*XPROP FAIL: (.+)$"),
}


def fail(message):
    print(f"XPROP FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top RTL after reset")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {files}, {top} and {seed} in it")
    parser.add_argument("--top", required=True, help="bench module")
    parser.add_argument("--files", nargs="+", required=True, help="sources in compile order")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in args.files:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    file_list = out / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in args.files))
    if "{files}" not in args.simulator or "{top}" not in args.simulator:
        fail(f"simulator command '{args.simulator}' lacks {{files}} or {{top}} (SIM_FOUR_STATE of the tool layer)")
    command = [word.format(files=file_list, top=args.top, seed=args.seed) for word in shlex.split(args.simulator)]

    log = out / "xprop.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode

    # Bench verdict
    found = {name: [] for name in LINES}
    for line in log.read_text().splitlines():
        for name, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found[name].append(match.groups())
                break
        else:
            if line.startswith("XPROP"):
                fail(f"unparsed line in {log}: {line}")
    for port, value, time in found["unknown"]:
        print(f"unknown: {port} = {value} at {time}")
    if found["fail"] or found["unknown"]:
        fail(f"unknown outputs after reset, see {log}")
    if status != 0:
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        fail(f"simulator exited with {status}, see {log}")
    if len(found["pass"]) != 1:
        fail(f"no verdict in {log}")
    outputs, bits, cycles = found["pass"][0]
    print(f"XPROP PASS: {outputs} outputs ({bits} bits) known in each of {cycles} cycles after reset")


if __name__ == "__main__":
    main()
