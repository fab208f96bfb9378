#!/usr/bin/env python3
"""Endpoint slack of the swap's own timing against a sign-off run, on the same database."""

import argparse
import csv
import os
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = {"max": "setup", "min": "hold"}


def own_slacks(paths):
    slacks = {}
    for path in paths:
        with open(path) as table:
            rows = list(csv.reader(table, delimiter="\t"))
        if not rows or rows[0] != ["mode", "corner", "side", "endpoint", "slack_ps"]:
            sys.exit(f"guard-band: FAIL, {path} has no header")
        for mode, corner, side, endpoint, slack in rows[1:]:
            slacks[(mode, corner, side, endpoint)] = float(slack)
    return slacks


def signoff_slacks(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, CORNERS[corner], "sta.tsv")
    slacks = {}
    with open(path) as table:
        for row in csv.reader(table, delimiter="\t"):
            if row[0] != "slack" or not row[2].endswith(SIDES[row[1]]):
                continue
            key = (row[1], row[5])
            slacks[key] = min(slacks.get(key, float("inf")), float(row[4]) * 1000.0)
    if not slacks:
        sys.exit(f"guard-band: FAIL, no slack lines in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with timing")
    parser.add_argument("tables", nargs="+", help="the swap's start tables")
    args = parser.parse_args()

    own = own_slacks(args.tables)
    views = sorted({key[:3] for key in own})
    print(f"{'mode':6} {'corner':6} {'side':4} {'endpoints':>9} {'own - sign-off, ps':>30}")
    print(f"{'':6} {'':6} {'':4} {'':>9} {'lowest':>9} {'mean':>9} {'highest':>10}")
    highest = float("-inf")
    for mode, corner, side in views:
        signoff = signoff_slacks(args.signoff, mode, corner)
        differences = []
        for (own_mode, own_corner, own_side, endpoint), slack in own.items():
            if (own_mode, own_corner, own_side) != (mode, corner, side):
                continue
            if (side, endpoint) not in signoff:
                sys.exit(f"guard-band: FAIL, {endpoint} has no {SIDES[side]} slack in the sign-off run")
            differences.append(slack - signoff[(side, endpoint)])
        if not differences:
            continue
        highest = max(highest, max(differences))
        print(f"{mode:6} {corner:6} {side:4} {len(differences):9d} {min(differences):9.3f} "
              f"{sum(differences) / len(differences):9.3f} {max(differences):10.3f}")
    print(f"guard-band: the swap's timing is at most {highest:.3f} ps more optimistic than sign-off's")


if __name__ == "__main__":
    main()
