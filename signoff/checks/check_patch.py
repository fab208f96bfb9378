#!/usr/bin/env python3
"""Extent of a functional patch: the final database against its routed base."""

import argparse
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, finish, guard, in_openroad, need_file, relaunch  # noqa: E402

NAME = "check-patch"


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--max-distance", type=float, default=15.0,
                        help="farthest an added cell may lie from a pin that it connects to, in um")
    parser.add_argument("--large-net", type=int, default=40,
                        help="nets with more pins (clock leaves, scan enable) are not counted as neighbours")
    return parser.parse_args()


def load(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no block")
    return database, chip.getBlock()


def is_fill(master):
    return master.getType() == "CORE_SPACER"


def pin_sets(block):
    nets = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
        pins |= {("port", bterm.getName()) for bterm in net.getBTerms()}
        nets[net.getName()] = pins
    return nets


def main():
    args = options()
    _, base = load(need_file(args.base))
    _, final = load(need_file(args.final))
    micron = final.getDbUnitsPerMicron()

    before = {inst.getName(): inst for inst in base.getInsts() if not is_fill(inst.getMaster())}
    after = {inst.getName(): inst for inst in final.getInsts() if not is_fill(inst.getMaster())}
    added = sorted(set(after) - set(before))
    added_set = set(added)
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after)
                     if before[name].getMaster().getName() != after[name].getMaster().getName())
    if not added and not removed:
        raise CheckError("the final database adds and removes no cell, so it holds no patch")

    # Nets whose pins changed
    nets_before = pin_sets(base)
    nets_after = pin_sets(final)
    # A base cell whose pin moved onto a patch net is part of the patch's edge.
    touched = set(added) | set(removed) | set(resized)
    for pins in nets_after.values():
        if any(inst in added_set for inst, _ in pins):
            touched |= {inst for inst, _ in pins}
    changed = [name for name in sorted(set(nets_before) | set(nets_after))
               if nets_before.get(name) != nets_after.get(name)]
    stray = []
    for name in changed:
        pins = nets_before.get(name, set()) | nets_after.get(name, set())
        if not any(inst in touched for inst, _ in pins):
            stray.append(name)

    # Distance of each added cell from what it connects to
    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)

    farthest = (0.0, None)
    lonely = []
    for name in added:
        inst = after[name]
        here = centre(inst)
        nearest = None
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getITermCount() > args.large_net:
                continue
            for other in net.getITerms():
                if other.getInst().getName() == name:
                    continue
                distance = math.dist(here, centre(other.getInst()))
                nearest = distance if nearest is None else min(nearest, distance)
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                distance = math.dist(here, ((box.xMin() + box.xMax()) / 2 / micron,
                                            (box.yMin() + box.yMax()) / 2 / micron))
                nearest = distance if nearest is None else min(nearest, distance)
        if nearest is None:
            lonely.append(name)
        elif nearest > farthest[0]:
            farthest = (nearest, name)

    xs = [centre(after[name])[0] for name in added]
    ys = [centre(after[name])[1] for name in added]
    print(f"base           {args.base}")
    print(f"final          {args.final}")
    print(f"cells          {len(added)} added, {len(removed)} removed, {len(resized)} resized "
          f"(fill aside)")
    print(f"nets           {len(changed)} with changed pins, {len(stray)} of them touching no patch cell")
    if added:
        print(f"added cells    x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um")
    print(f"farthest       {farthest[0]:.1f} um from a pin it connects to ({farthest[1]})")
    for name in resized:
        print(f"resized        {name}: {before[name].getMaster().getName()} to {after[name].getMaster().getName()}")

    # Placement of the base cells is sign-off's frozen check.
    failures = []
    if stray:
        failures.append(f"{len(stray)} nets changed outside the patch, such as {stray[0]}")
    if lonely:
        failures.append(f"{len(lonely)} added cells connect to nothing, such as {lonely[0]}")
    if farthest[0] > args.max_distance:
        failures.append(f"{farthest[1]} lies {farthest[0]:.1f} um from the nearest pin it connects to, "
                        f"above {args.max_distance:.0f} um")
    if failures:
        finish(NAME, False, "; ".join(failures))
    finish(NAME, True, f"{len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
           f"{len(changed)} nets changed, farthest cell {farthest[0]:.1f} um "
           f"(ceiling {args.max_distance:.0f} um)")


if __name__ == "__main__":
    if in_openroad():
        guard(NAME, main)
    else:
        guard(NAME, lambda: relaunch(NAME, os.path.abspath(__file__), sys.argv[1:], timeout=900))
