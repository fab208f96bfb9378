#!/usr/bin/env python3
"""Fanout of the registers that feed the SAD lanes, from the placed database."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, finish, guard, in_openroad, need_file, relaunch  # noqa: E402

NAME = "check-fanout"

# Stage registers of the row pipeline up to the lanes, by name, and the lane registers,
# which are the target and are not counted themselves.
FEEDERS = re.compile(r"u_search\.(u_aligner\.span|u_interp\.|u_ref_rows\.|stage\d+_)")
LANE = re.compile(r"u_search\.g_lane\[\d+\]\.u_lane\.")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")
REPEATER = re.compile(r"(BUF|INV|HB)")
REACH = 2


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--max-fanout", type=int, default=24)
    parser.add_argument("--show", type=int, default=10)
    parser.add_argument("--past-buffers", action="store_true",
                        help="judge the loads past buffers and inverters instead")
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or SEQUENTIAL.match(master.getName()) is not None


def outputs(inst):
    return [term.getNet() for term in inst.getITerms()
            if term.isOutputSignal() and term.getNet() is not None]


def loads(net):
    count = sum(1 for term in net.getITerms() if term.isInputSignal())
    return count + sum(1 for term in net.getBTerms() if term.getIoType() == "OUTPUT")


def scan_loads(net):
    return sum(1 for term in net.getITerms() if term.getMTerm().getName() == "SI")


def tree_loads(net):
    """Load pins past any buffers and inverters that synthesis put on the net."""
    count = 0
    pending = [net]
    while pending:
        net = pending.pop()
        count += sum(1 for term in net.getBTerms() if term.getIoType() == "OUTPUT")
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            if REPEATER.match(term.getInst().getMaster().getName()):
                pending += outputs(term.getInst())
            else:
                count += 1
    return count


def reaches_lane(inst):
    """True when an output of inst meets a lane register within REACH gates."""
    nets = outputs(inst)
    for _ in range(REACH + 1):
        following = []
        for net in nets:
            for term in net.getITerms():
                sink = term.getInst()
                if not term.isInputSignal() or sink == inst:
                    continue
                if sequential(sink):
                    if term.getMTerm().getName() == "D" and LANE.match(plain(sink.getName())):
                        return True
                    continue
                following += outputs(sink)
        nets = following
    return False


def main():
    args = options()
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, need_file(args.odb))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{args.odb} holds no block")
    block = chip.getBlock()

    found = []
    named = structural = 0
    for inst in block.getInsts():
        if not sequential(inst) or inst.getMaster().getName().startswith(("ICG", "fakeram")):
            continue
        name = plain(inst.getName())
        if not name.startswith("u_search.") or LANE.match(name):
            continue
        if FEEDERS.match(name):
            named += 1
        elif reaches_lane(inst):
            structural += 1
        else:
            continue
        nets = outputs(inst)
        if not nets:
            continue
        worst = max(nets, key=loads)
        found.append((loads(worst), tree_loads(worst), name, plain(worst.getName()),
                      scan_loads(worst)))

    if named == 0:
        raise CheckError("no lane-feeding register found by name")
    judged = 1 if args.past_buffers else 0
    found.sort(key=lambda item: (-item[judged], -item[1 - judged], item[2]))
    over = [item for item in found if item[judged] > args.max_fanout]

    print(f"database {args.odb}")
    print(f"{len(found)} lane-feeding registers, {named} by name and {structural} more "
          f"within {REACH} gates of a lane register")
    print(f"{'loads':>5} {'past buffers':>12}  register (output net)")
    for count, tree, name, net, scan in found[:args.show]:
        print(f"{count:>5} {tree:>12}  {name} ({net}{', one load is a scan input' if scan else ''})")
    if not args.past_buffers:
        widest = max(found, key=lambda item: item[1])
        print(f"note: only the loads on the output net are judged, and the widest tree past "
              f"buffers has {widest[1]} loads ({widest[2]})")

    counted = "loads past buffers" if args.past_buffers else "loads on the output net"
    if over:
        scanned = sum(1 for item in over if item[4] and item[judged] - item[4] <= args.max_fanout)
        if scanned:
            print(f"note: {scanned} of the {len(over)} registers over the limit are within it "
                  f"without their scan input load")
    finish(NAME, not over, f"worst fanout {found[0][judged]} {counted} ({found[0][2]}), "
           f"{len(over)} registers over {args.max_fanout}")


if __name__ == "__main__":
    if in_openroad():
        guard(NAME, main)
    else:
        guard(NAME, lambda: relaunch(NAME, os.path.abspath(__file__), sys.argv[1:], timeout=600))
