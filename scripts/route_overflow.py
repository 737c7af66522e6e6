#!/usr/bin/env python3
# ----------------------------------------------------------------------
# route_overflow.py    Global-route overflow from a router log
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"OVERFLOW FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow from a router log")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--logs", help="logs folder of a level's flow, holding 5_1_grt.log")
    source.add_argument("--log", help="log of an incremental global route")
    parser.add_argument("--line", required=True,
                        help="regular expression of the router's overflow line, with groups edges and tracks")
    parser.add_argument("--label", help="name printed for the log, the level for instance")
    args = parser.parse_args()

    try:
        line_pattern = re.compile(args.line)
    except re.error as error:
        fail(f"--line is no regular expression: {error}")
    # The summary line of a route gives tracks and edges, the total row of
    # a congestion table tracks alone
    if "tracks" not in line_pattern.groupindex:
        fail("--line lacks the group (?P<tracks>...)")
    with_edges = "edges" in line_pattern.groupindex

    # Log of the level's global route
    if args.logs:
        if not Path(args.logs).is_dir():
            fail(f"missing logs folder {args.logs}")
        found = sorted(Path(args.logs).rglob("5_1_grt.log"))
        if len(found) != 1:
            fail(f"{len(found)} global-route logs (5_1_grt.log) under {args.logs}, expected one")
        log = found[0]
    else:
        log = Path(args.log)
        if not log.is_file():
            fail(f"missing log {log}")

    # The last line gives the overflow that the routes were left with. In
    # the flow's log the first gives it after the full route, before the
    # repairs and their incremental routes.
    counts = []
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        match = line_pattern.search(line)
        if match:
            counts.append((number, int(match.group("tracks")), int(match.group("edges")) if with_edges else None))
    if not counts:
        fail(f"no overflow line in {log}")

    label = args.label or log.parent.name
    def amount(tracks, edges):
        return f"{tracks} tracks" + (f" on {edges} gcell edges" if edges is not None else "")

    number, tracks, edges = counts[-1]
    summary = f"OVERFLOW {label}: {amount(tracks, edges)}, line {number} of {log}"
    if len(counts) > 1:
        first_number, first_tracks, first_edges = counts[0]
        summary += f" ({amount(first_tracks, first_edges)} at line {first_number}, {len(counts)} lines)"
    print(summary)


if __name__ == "__main__":
    main()
