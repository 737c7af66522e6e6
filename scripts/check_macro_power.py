#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_macro_power.py    Macro power in sign-off against stated figures
# ----------------------------------------------------------------------

import argparse
import sys
import tomllib
from pathlib import Path

# Power each macro must draw in the analysis (Jubbah-MIU Specification)
STATED_MW = {
    "fakeram_256x128": 3.5,
    "fakeregfile_128x64": 2.0,
}
TOLERANCE = 0.02


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_config(path, root):
    config = tomllib.loads(Path(path).read_text())
    added = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        added |= read_config(root / include, root)
    return added


def read_instances(path):
    lines = Path(path).read_text().splitlines()
    columns = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        fields = dict(zip(columns, line.split("\t")))
        own_w = float(fields["internal_w"]) + float(fields["leakage_w"])
        rows.append((fields["instance"], fields["cell"], own_w * 1e3, float(fields["switching_w"]) * 1e3))
    return rows


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Macro power in a sign-off power report")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--config", required=True, help="the sign-off configuration of the run, from the project root")
    args = parser.parse_args()

    root = Path.cwd()
    added = read_config(args.config, root)

    # The report holds the Liberty power alone; sign-off adds macro_mw
    # to each instance after it. The timer books the switching power of
    # the nets that a macro drives on the macro, so that column is the
    # wires' power and is shown but not compared.
    failures = 0
    checked = 0
    print(f"{'instance':60s} {'cell':20s} {'liberty':>8s} {'added':>7s} {'total':>7s} {'stated':>7s} {'nets':>7s}")
    for instance, cell, liberty_mw, nets_mw in read_instances(args.instances):
        if cell not in STATED_MW:
            continue
        checked += 1
        total = liberty_mw + added.get(cell, 0.0)
        stated = STATED_MW[cell]
        off = abs(total - stated) / stated
        verdict = "FAIL" if off > TOLERANCE else "ok"
        failures += off > TOLERANCE
        print(f"{instance:60s} {cell:20s} {liberty_mw:8.3f} {added.get(cell, 0.0):7.3f} {total:7.3f} {stated:7.3f}"
              f" {nets_mw:7.3f} {100 * off:5.1f}% {verdict}")

    if not checked:
        sys.exit("check_macro_power: no macro of a stated power in the report")
    if failures:
        sys.exit(f"check_macro_power: {failures} of {checked} macros are more than {100 * TOLERANCE:.0f}% off")
    print(f"check_macro_power: {checked} macros within {100 * TOLERANCE:.0f}% of their stated power")


if __name__ == "__main__":
    main()
