#!/usr/bin/env python3
"""Placed utilization and SLVT share of the standard cells."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, finish, guard, in_openroad, need_file, relaunch  # noqa: E402

NAME = "check-util"
START = 54.0


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--max-utilization", type=float, default=65.0,
                        help="ceiling on cells, taps and macros over the core, in percent")
    parser.add_argument("--max-slvt", type=float, default=35.0,
                        help="ceiling on the share of _SL cells, in percent")
    return parser.parse_args()


def kind(master):
    if master.isBlock():
        return "macro"
    name = master.getName()
    role = master.getType()
    if role == "CORE_SPACER" or name.startswith("FILLER"):
        return "fill"
    if role == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if name.startswith("DECAP"):
        return "decap"
    return "logic"


def measure(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no block")
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron**2
    if core_area <= 0:
        raise CheckError("the core area is zero")

    area = {"macro": 0.0, "fill": 0.0, "tap": 0.0, "decap": 0.0, "logic": 0.0}
    count = dict.fromkeys(area, 0)
    flavors = {"L": 0, "R": 0, "SL": 0}
    unknown_vt = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        group = kind(master)
        area[group] += master.getWidth() * master.getHeight() / micron**2
        count[group] += 1
        if not inst.isPlaced():
            unplaced += 1
        if group != "logic":
            continue
        suffix = master.getName().rsplit("_", 1)[-1]
        if suffix in flavors:
            flavors[suffix] += 1
        else:
            unknown_vt.append(master.getName())

    if count["logic"] == 0:
        raise CheckError("the database has no standard cells")
    if unknown_vt:
        raise CheckError(f"{len(unknown_vt)} cells of no known Vt, such as {unknown_vt[0]}")
    return core_area, area, count, flavors, unplaced


def main():
    args = options()
    core_area, area, count, flavors, unplaced = measure(need_file(args.odb))
    slvt = flavors["SL"]

    cells = area["logic"] + area["tap"] + area["decap"]
    utilization = 100.0 * (cells + area["macro"]) / core_area
    free_area = core_area - area["macro"]
    standard = 100.0 * cells / free_area
    share = 100.0 * slvt / count["logic"]

    print(f"database       {args.odb}")
    print(f"core           {core_area:10.1f} um2")
    print(f"macros         {area['macro']:10.1f} um2  {count['macro']:6d}")
    print(f"logic cells    {area['logic']:10.1f} um2  {count['logic']:6d}")
    print(f"taps           {area['tap']:10.1f} um2  {count['tap']:6d}")
    print(f"decaps         {area['decap']:10.1f} um2  {count['decap']:6d}")
    print(f"fill, ignored  {area['fill']:10.1f} um2  {count['fill']:6d}")
    if unplaced:
        print(f"note: {unplaced} instances are not placed yet")
    print(f"utilization    {utilization:5.1f}%  cells, taps and macros over the core "
          f"(start {START:.0f}%, ceiling {args.max_utilization:.0f}%)")
    print(f"standard cells {standard:5.1f}%  over the core less the macros")
    print(f"flavors        LVT {flavors['L']}, RVT {flavors['R']}, SLVT {flavors['SL']} logic cells")
    print(f"SLVT share     {share:5.1f}%  {slvt} of {count['logic']} cells "
          f"(ceiling {args.max_slvt:.0f}%)")

    failures = []
    if utilization > args.max_utilization:
        failures.append(f"utilization {utilization:.1f}% of the core, above {args.max_utilization:.0f}%")
    if share > args.max_slvt:
        failures.append(f"SLVT share {share:.1f}% of cells, above {args.max_slvt:.0f}%")
    if failures:
        finish(NAME, False, "; ".join(failures))
    finish(NAME, True, f"utilization {utilization:.1f}% (ceiling {args.max_utilization:.0f}%), "
           f"SLVT {share:.1f}% (ceiling {args.max_slvt:.0f}%)")


if __name__ == "__main__":
    if in_openroad():
        guard(NAME, main)
    else:
        guard(NAME, lambda: relaunch(NAME, os.path.abspath(__file__), sys.argv[1:], timeout=600))
