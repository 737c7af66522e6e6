#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_excerpt.py    Sign-off output of one configuration from a log
# ----------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"EXCERPT FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Sign-off output of one configuration, taken from a run's log")
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True, help="configuration name as sign-off prints it")
    parser.add_argument("--header", required=True, help="what ran, written above the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.log, errors="replace").read().splitlines()
    starts = [index for index, line in enumerate(lines) if re.match(rf"^signoff \S+: {re.escape(args.name)} \(", line)]
    if not starts:
        fail(f"no output of {args.name} in {args.log}")
    start = starts[-1]
    ends = [index for index in range(start, len(lines))
            if re.match(rf"^SIGNOFF \w+ {re.escape(args.name)}[: ]", lines[index])]
    if not ends:
        fail(f"the output of {args.name} in {args.log} has no verdict")
    block = lines[start:ends[0] + 1]

    # The lock check compares the project with the locked limits beside
    # the working checkout; a clean clone has none, so its line is left out
    # and the header says which run compared the lock.
    kept = []
    skipping = False
    for line in block:
        if re.match(r"^(PASS|FAIL|ERROR|N/A|OPEN)\s+lock\s", line):
            skipping = True
            continue
        if skipping and line.startswith("        "):
            continue
        skipping = False
        kept.append(line)
    with open(args.out, "w") as handle:
        handle.write(f"# {args.header}\n\n")
        handle.write("\n".join(kept) + "\n")
    print(f"excerpt: {len(kept)} lines of {args.name} -> {args.out}")


if __name__ == "__main__":
    main()
