#!/usr/bin/env python3
"""Leakage that the swap can recover, by setup slack band, at each corner."""

import argparse
import csv
import sys

BANDS = [0, 10, 20, 30, 50, 75, 100, 150, 200, 300]
CORNERS = ("ss", "tt", "ff")


def leakage(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "ss_nW" not in rows[0]:
        sys.exit(f"expect: {path} is no leakage table")
    return {row["instance"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guard", type=float, required=True)
    parser.add_argument("reach")
    parser.add_argument("lvt", help="leakage table of release 1.1")
    parser.add_argument("rvt", help="leakage table with every candidate in RVT")
    args = parser.parse_args()

    before, after = leakage(args.lvt), leakage(args.rvt)
    with open(args.reach) as table:
        reach = list(csv.DictReader(table, delimiter="\t"))

    bands = {low: [0, 0.0, 0.0, 0.0] for low in BANDS}
    room = [0, 0.0, 0.0, 0.0]
    for row in reach:
        name = row["instance"]
        if name not in before or name not in after:
            sys.exit(f"expect: {name} is missing from a leakage table")
        slack = float("inf") if row["setup_slack_ps"] == "INF" else float(row["setup_slack_ps"])
        saving = [float(before[name][f"{corner}_nW"]) - float(after[name][f"{corner}_nW"])
                  for corner in CORNERS]
        low = max([band for band in BANDS if slack >= band], default=BANDS[0])
        for totals in [bands[low]] + ([room] if slack - float(row["delay_added_ps"]) >= args.guard else []):
            totals[0] += 1
            for index in range(3):
                totals[index + 1] += saving[index] / 1e6

    print(f"{'setup slack, ps':>16} {'cells':>7} {'SS mW':>8} {'TT mW':>8} {'FF mW':>8}")
    for position, low in enumerate(BANDS):
        high = BANDS[position + 1] if position + 1 < len(BANDS) else None
        label = f"{low} to {high}" if high is not None else f"{low} and up"
        count, *mw = bands[low]
        print(f"{label:>16} {count:7d} {mw[0]:8.4f} {mw[1]:8.4f} {mw[2]:8.4f}")
    count, *mw = room
    print(f"{'with room':>16} {count:7d} {mw[0]:8.4f} {mw[1]:8.4f} {mw[2]:8.4f}")
    print(f"expect: {count} cells whose slack less the delay of their twin stays at or above "
          f"{args.guard} ps hold {mw[0]:.4f} mW at SS, {mw[1]:.4f} at TT and {mw[2]:.4f} at FF")


if __name__ == "__main__":
    main()
