#!/usr/bin/env python3
"""Tie level of each spare input: the input values that hold a spare's
output constant at the lowest leakage of the typical Liberty view.

For every assignment of a cell's inputs, the leakage_power entries whose
'when' holds for it are summed over the supply pins. A spare register has
its clock tied too, so it keeps the state it powered up in: its leakage
is the mean over both states of its output.

Writes one line a spare type and input: master, pin, level, and the
cell's leakage at that choice and at the worst choice (pW, the views' unit, at TT).
"""

import argparse
import gzip
import itertools
import re
import sys


def fail(message):
    print(f"SPARE TIES FAIL: {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    """Yields (name, body) for every cell group of a Liberty file."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"cell {match.group(1)} is not closed")
        yield match.group(1), text[match.end():index - 1]


def pins_of(body):
    """Input and output pins of a cell, and which input is its clock."""
    inputs, outputs, clocks = [], [], []
    for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            index += 1
        group = body[match.end():index - 1]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
        if not direction:
            fail(f"pin {match.group(1)} has no direction")
        if direction.group(1) == "input":
            inputs.append(match.group(1))
            if re.search(r"\bclock\s*:\s*\"?true", group):
                clocks.append(match.group(1))
        elif direction.group(1) == "output":
            outputs.append(match.group(1))
    return inputs, outputs, clocks


def leakages(body, cell):
    """(value, literals) of every conditional leakage entry."""
    entries = []
    for match in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
        group = match.group(1)
        value = re.search(r"value\s*:\s*\"?([-0-9.eE+]+)", group)
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
        if not value:
            fail(f"{cell}: a leakage entry has no value")
        if not when:
            continue
        expression = when.group(1).replace("(", " ").replace(")", " ")
        if re.search(r"[+|^]", expression):
            fail(f"{cell}: leakage condition '{when.group(1)}' is not a product of literals")
        literals = {}
        for literal in re.split(r"[*&\s]+", expression.strip()):
            if not literal:
                continue
            negated = literal.startswith("!")
            name = literal.lstrip("!")
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                fail(f"{cell}: unparsed literal '{literal}' in '{when.group(1)}'")
            literals[name] = not negated
        entries.append((float(value.group(1)), literals))
    if not entries:
        fail(f"{cell}: no conditional leakage")
    return entries


def leakage_at(entries, values, cell):
    """Sum of the entries whose condition holds for the given values;
    names that the values lack (such as the output) are free."""
    total = 0.0
    matched = 0
    for value, literals in entries:
        if all(values.get(name, level) == level for name, level in literals.items()):
            total += value
            matched += 1
    if not matched:
        fail(f"{cell}: no leakage entry for {values}")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mix", required=True, help="spare mix: master, count, role")
    parser.add_argument("--libs", nargs="+", required=True, help="typical Liberty files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = []
    with open(args.mix) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                if len(fields) < 2 or not fields[1].isdigit():
                    fail(f"unparsed mix line: {line.strip()}")
                masters.append(fields[0])
    if not masters:
        fail(f"{args.mix} lists no spare")

    cells = {}
    for path in args.libs:
        text = read_text(path)
        unit = re.search(r"leakage_power_unit\s*:\s*\"?([^\";]+)", text)
        if not unit or unit.group(1).strip() != "1pW":
            fail(f"{path}: leakage is not in pW")
        for name, body in cell_blocks(text):
            if name in masters:
                cells[name] = body
    missing = [master for master in masters if master not in cells]
    if missing:
        fail(f"not in the Liberty files: {' '.join(missing)}")

    lines = []
    for master in masters:
        body = cells[master]
        inputs, outputs, clocks = pins_of(body)
        entries = leakages(body, master)
        tied = inputs
        if not tied:
            fail(f"{master} has no input to tie")
        register = bool(clocks)
        results = []
        for levels in itertools.product([0, 1], repeat=len(tied)):
            values = dict(zip(tied, [bool(level) for level in levels]))
            if register:
                if len(outputs) != 1:
                    fail(f"{master}: a register must have one output")
                total = 0.0
                for state in (False, True):
                    total += leakage_at(entries, dict(values, **{outputs[0]: state}), master)
                leakage = total / 2
            else:
                leakage = leakage_at(entries, values, master)
            results.append((leakage, levels))
        best = min(results)
        worst = max(results)
        for pin, level in zip(tied, best[1]):
            lines.append(f"{master}\t{pin}\t{level}\t{best[0]:.1f}\t{worst[0]:.1f}")

    with open(args.out, "w") as handle:
        handle.write("# written by scripts/spare_ties.py: master, pin, tie level, "
                     "leakage at that choice and at the worst (pW, TT)\n")
        handle.write("\n".join(lines) + "\n")
    print(f"SPARE TIES: {len(masters)} types, {len(lines)} inputs -> {args.out}")


if __name__ == "__main__":
    main()
