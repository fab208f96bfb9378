#!/usr/bin/env python3
"""Figures of two Liberty timing views of the block, compared arc by arc.

Each figure is keyed by its pin, related pin, timing type, table and place in the
table. The views must hold the same keys; the figures that differ are counted and the
spread of their change is printed, in the views' time unit (ps).
"""

import re
import statistics
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^\s*values\s*\((.*)\)\s*;\s*$')


def figures(path):
    found = {}
    stack = []
    timing = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if match := GROUP.match(line):
                stack.append(match.groups())
                if match.group(1) == "timing":
                    timing = {}
            elif match := ATTRIBUTE.match(line):
                timing[match.group(1)] = match.group(2)
            elif match := VALUES.match(line):
                numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(1))]
                pins = [name for kind, name in stack if kind in ("pin", "bus")]
                if not pins or "timing_type" not in timing or not stack:
                    sys.exit(f"compare-lib: FAIL, {path}:{number} has values outside a pin's timing group")
                key = (pins[-1], timing.get("related_pin", ""), timing["timing_type"], stack[-1][0])
                for place, value in enumerate(numbers):
                    if key + (place,) in found:
                        sys.exit(f"compare-lib: FAIL, {path}:{number} repeats {key}")
                    found[key + (place,)] = value
            elif line.strip() == "}":
                if not stack:
                    sys.exit(f"compare-lib: FAIL, {path}:{number} closes a group that was not opened")
                stack.pop()
    if stack or not found:
        sys.exit(f"compare-lib: FAIL, {path} ends inside a group or holds no figure")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lib.py BEFORE.lib AFTER.lib")
    before, after = figures(sys.argv[1]), figures(sys.argv[2])
    if before.keys() != after.keys():
        missing = sorted(before.keys() ^ after.keys())
        sys.exit(f"compare-lib: FAIL, {len(missing)} figures in only one view, first {missing[0]}")
    changes = [(after[key] - before[key], key) for key in before if after[key] != before[key]]
    print(f"compare-lib: {sys.argv[2]} against {sys.argv[1]}: {len(changes)} of {len(before)} figures differ")
    if changes:
        deltas = [delta for delta, _ in changes]
        low, high = min(changes), max(changes)
        print(f"compare-lib: change from {low[0]:+.3f} ({' '.join(map(str, low[1][:3]))}) "
              f"to {high[0]:+.3f} ({' '.join(map(str, high[1][:3]))}), median {statistics.median(deltas):+.3f}")
        pins = sorted({key[0] for _, key in changes})
        print(f"compare-lib: {len(pins)} pins with a changed figure")


if __name__ == "__main__":
    main()
