#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_power_lib.py    Macro Liberty copy without energy or leakage
# ----------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from pathlib import Path

POWER_GROUP = re.compile(r"^\s*(rise_power|fall_power|power)\s*\(")
VALUES_START = re.compile(r"^\s*values\s*\(")
LEAKAGE_GROUP = re.compile(r"^\s*leakage_power\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
LEAKAGE_ATTRIBUTE = re.compile(r"^(\s*(?:cell_leakage_power|value)\s*:\s*)(-?[\d.eE+-]+)(\s*;.*)$")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def zero_numbers(text):
    return NUMBER.sub(lambda match: "0", text)


# Energy tables sit in rise_power, fall_power and power groups, whose
# values may run over several lines; leakage is the cell attribute and
# the value of each leakage_power group.
def strip_power(text):
    output = []
    depth = 0
    power_depth = None
    leakage_depth = None
    in_values = False
    tables = 0
    leakages = 0
    for line in text.splitlines():
        if power_depth is None and POWER_GROUP.match(line):
            power_depth = depth
        if leakage_depth is None and LEAKAGE_GROUP.match(line):
            leakage_depth = depth

        if power_depth is not None and not in_values and VALUES_START.match(line):
            in_values = True
            tables += 1
        if in_values:
            head, _, tail = line.partition("values")
            line = head + _ + zero_numbers(tail) if _ else zero_numbers(line)
            in_values = ")" not in line
        else:
            match = LEAKAGE_ATTRIBUTE.match(line)
            if match and (leakage_depth is not None or match.group(1).strip().startswith("cell_leakage_power")):
                line = match.group(1) + "0" + match.group(3)
                leakages += 1

        depth += line.count("{") - line.count("}")
        if power_depth is not None and depth <= power_depth:
            power_depth = None
        if leakage_depth is not None and depth <= leakage_depth:
            leakage_depth = None
        output.append(line)
    return "\n".join(output) + "\n", tables, leakages


def main():
    parser = argparse.ArgumentParser(description="Liberty copy of a macro with zero energy and leakage")
    parser.add_argument("--lib", required=True, help="the kit's Liberty file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text, tables, leakages = strip_power(read_text(args.lib))
    if tables == 0 or leakages == 0:
        sys.exit(f"macro_power_lib: {args.lib} gave {tables} energy tables and {leakages} leakage values")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"macro_power_lib: {args.out}: {tables} energy tables and {leakages} leakage values set to 0")


if __name__ == "__main__":
    main()
