#!/usr/bin/env python3
"""Endpoint slack of release 1.2 against release 1.1 and the guard band."""

import argparse
import csv
import sys

TOLERANCE_PS = 0.0
PENDING_KEY = "leakage-recovery:compare-timing:"


def read(path):
    slacks = {}
    with open(path) as table:
        rows = list(csv.reader(table, delimiter="\t"))
    if not rows or rows[0] != ["mode", "corner", "side", "endpoint", "slack_ps"]:
        sys.exit(f"compare-timing: FAIL, {path} has no header")
    for row in rows[1:]:
        if len(row) != 5:
            sys.exit(f"compare-timing: FAIL, unreadable line in {path}: {row}")
        slacks[tuple(row[:4])] = float(row[4])
    return slacks


def listed(path):
    """Endpoints that the pending list names, as (mode, corner, side, endpoint)."""
    found = set()
    if path is None:
        return found
    with open(path) as rows:
        for line in rows:
            key = line.split(maxsplit=1)[0] if line.strip() else ""
            if key.startswith(PENDING_KEY):
                parts = key[len(PENDING_KEY):].split("/", 3)
                if len(parts) != 4:
                    sys.exit(f"compare-timing: FAIL, unreadable pending row {key}")
                found.add(tuple(parts))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guard", type=float, required=True)
    parser.add_argument("--start", nargs="+", required=True)
    parser.add_argument("--end", nargs="+", required=True)
    parser.add_argument("--pending", help="pending list whose rows may name endpoints that are known misses")
    args = parser.parse_args()
    known = listed(args.pending)

    start, end = {}, {}
    for path in args.start:
        start.update(read(path))
    for path in args.end:
        end.update(read(path))

    failing = []
    for key, slack in sorted(end.items(), key=lambda item: item[1]):
        bound = args.guard
        if key in start and start[key] < args.guard:
            bound = start[key] - TOLERANCE_PS
        if slack < bound:
            failing.append((key, slack, start.get(key)))

    views = sorted({key[:3] for key in end} | {key[:3] for key in start})
    print(f"{'mode':6} {'corner':6} {'side':4} {'start worst':>12} {'end worst':>10} {'under guard':>12}")
    for view in views:
        before = [slack for key, slack in start.items() if key[:3] == view]
        after = [slack for key, slack in end.items() if key[:3] == view]
        under = sum(1 for slack in after if slack < args.guard)
        print(f"{view[0]:6} {view[1]:6} {view[2]:4} {min(before, default=float('inf')):12.3f} "
              f"{min(after, default=float('inf')):10.3f} {under:12d}")

    for key, slack, before in failing[:20]:
        state = "listed as pending" if key in known else "under its bound"
        print(f"{state}: {' '.join(key)} {slack:.3f} ps (start {before})")
    unlisted = [item for item in failing if item[0] not in known]
    stale = known - {item[0] for item in failing}
    for key in sorted(stale):
        print(f"pending row with no miss: {'/'.join(key)}")
    if unlisted or stale:
        print(f"compare-timing: FAIL, {len(unlisted)} of {len(end)} endpoints near the guard band "
              f"are under their bounds and not listed, {len(stale)} pending rows with no miss")
        sys.exit(1)
    if failing:
        print(f"compare-timing: OPEN, {len(failing)} endpoints under their bounds, each listed as pending")
        return
    print(f"compare-timing: PASS, no endpoint under the guard band of {args.guard} ps "
          f"or under its start slack")


if __name__ == "__main__":
    main()
