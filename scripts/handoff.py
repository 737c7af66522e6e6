#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff.py    Hand-off manifest, sign-off match and log checks
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path, root):
    path = Path(path).absolute()
    try:
        return str(path.relative_to(Path(root).absolute()))
    except ValueError:
        return str(path)


# ----------------------------------------------------------------------
# Sign-off run against the database
# ----------------------------------------------------------------------

def signoff_match(args):
    # The parasitics, netlist and IR data come from a sign-off run, so
    # that run must have read exactly the database and views at hand.
    report = Path(args.report)
    if not report.is_file():
        fail(f"missing {report}")
    data = json.loads(report.read_text())
    inputs = data.get("inputs", {})
    for path in args.input:
        key = relative(path, args.root)
        if key not in inputs:
            fail(f"{report} does not list {key} among its inputs")
        if not Path(path).is_file():
            fail(f"missing {path}")
        if inputs[key] != sha256(path):
            fail(f"{key} differs from the file that sign-off read ({report})")
    print(f"HANDOFF {data.get('name')}: sign-off verdict {data.get('verdict')}, "
          f"{len(args.input)} inputs equal to the files sign-off read")


# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

def commit(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        fail(f"no commit for {root}: {head.stderr.strip()}")
    changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return head.stdout.strip()[:12] + ("+changes" if changed else "")


def verdict(report):
    if not Path(report).is_file():
        fail(f"missing {report}")
    return json.loads(Path(report).read_text()).get("verdict", "no verdict")


def manifest(args):
    folder = Path(args.dir)
    rows = []
    for item in args.item:
        name, _, source = item.partition("=")
        path = folder / name
        if not path.is_file():
            fail(f"missing view {path}")
        if path.stat().st_size == 0:
            fail(f"empty view {path}")
        rows.append([name, f"{path.stat().st_size:,}", sha256(path), source])
    listed = {row[0] for row in rows}
    unlisted = sorted(relative(path, folder) for path in folder.rglob("*")
                      if path.is_file() and relative(path, folder) not in listed and path.name != "manifest.txt")
    if unlisted:
        fail(f"files in {folder} outside the manifest, such as {unlisted[0]}")

    root = str(Path(args.root).absolute()) + "/"
    rows = [row[:3] + [row[3].replace(root, "")] for row in rows]
    revision = commit(args.root)
    database = Path(args.database)
    headings = ["File", "Bytes", "SHA-256", "Source"]
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(3)]
    lines = [f"Hand-off views of {args.level}",
             f"Commit    {revision}",
             f"Database  {relative(database, args.root)}  sha256 {sha256(database)}",
             *([f"Origin    {args.origin}"] if args.origin else []),
             f"Sign-off  {verdict(args.report)} in {relative(args.report, args.root)}",
             "",
             "  ".join(cell.ljust(width) for cell, width in zip(headings, widths + [0])).rstrip()]
    lines += ["  ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2].ljust(widths[2]), row[3]])
              for row in rows]
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"HANDOFF {args.level}: {len(rows)} views at commit {revision}, manifest {folder / 'manifest.txt'}")


# ----------------------------------------------------------------------
# Tool logs
# ----------------------------------------------------------------------

def logs(args):
    results = []
    for log in args.log:
        path = Path(log)
        if not path.is_file():
            fail(f"missing log {log}")
        found = []
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
            warning = re.search(r"\[WARNING (\w+-\d+)\]", line)
            if re.search(r"\[ERROR|^Error|\bError:", line) or (warning and warning.group(1) not in args.allow):
                fail(f"{log}:{number}: {line.strip()}")
            if line.startswith(args.result):
                found.append(line)
        if not found:
            fail(f"{log} holds no line starting '{args.result}'")
        results += found
    for line in results:
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Hand-off manifest and read-back checks")
    commands = parser.add_subparsers(dest="command", required=True)

    match = commands.add_parser("signoff-match", help="sign-off read these files")
    match.add_argument("--report", required=True, help="sign-off's report.json")
    match.add_argument("--root", required=True, help="checkout that the report's paths start from")
    match.add_argument("--input", nargs="+", required=True)

    listing = commands.add_parser("manifest", help="write manifest.txt")
    listing.add_argument("--level", required=True)
    listing.add_argument("--dir", required=True)
    listing.add_argument("--root", required=True)
    listing.add_argument("--database", required=True)
    listing.add_argument("--report", required=True, help="sign-off's report.json")
    listing.add_argument("--origin", help="how the database was made, where not by the level's flow alone")
    listing.add_argument("--item", nargs="+", required=True, metavar="FILE=SOURCE")

    reading = commands.add_parser("logs", help="read-back logs free of errors")
    reading.add_argument("--log", nargs="+", required=True)
    reading.add_argument("--allow", nargs="*", default=[], help="warning numbers that may appear")
    reading.add_argument("--result", default="HANDOFF ", help="start of the lines that give a result")

    args = parser.parse_args()
    {"signoff-match": signoff_match, "manifest": manifest, "logs": logs}[args.command](args)


if __name__ == "__main__":
    main()
