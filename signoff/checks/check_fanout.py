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
# which are the target and are not counted themselves. The flow's register cloning
# imports this rule, so both judge the same registers.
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
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or SEQUENTIAL.match(master.getName()) is not None


def repeater(inst):
    return REPEATER.match(inst.getMaster().getName()) is not None


def inverter(inst):
    return inst.getMaster().getName().startswith("INV")


def outputs(inst):
    return [term.getNet() for term in inst.getITerms()
            if term.isOutputSignal() and term.getNet() is not None]


def loads(net):
    count = sum(1 for term in net.getITerms() if term.isInputSignal())
    return count + sum(1 for term in net.getBTerms() if term.getIoType() == "OUTPUT")


def tree(net):
    """Sinks of a net past buffers and inverters, with their polarity.

    Returns the sinks as (input pin or output port, inverted), the repeaters passed and
    the nets behind them. A repeater whose output drives nothing is a sink itself.
    """
    sinks, repeaters, nets = [], [], []
    pending = [(net, False)]
    while pending:
        net, inverted = pending.pop()
        sinks += [(term, inverted) for term in net.getBTerms() if term.getIoType() == "OUTPUT"]
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            following = outputs(inst) if repeater(inst) else []
            if following and any(loads(other) for other in following):
                repeaters.append(inst)
                nets += following
                pending += [(other, inverted != inverter(inst)) for other in following]
            else:
                sinks.append((term, inverted))
    return sinks, repeaters, nets


def scan_sinks(sinks):
    return sum(1 for term, _ in sinks
               if hasattr(term, "getMTerm") and term.getMTerm().getName() == "SI")


def reaches_lane(inst):
    """True when an output of inst meets a lane register through at most REACH gates.

    Buffers and inverters are passed without counting, so the answer is the same
    before and after they are rebuilt.
    """
    pending = [(net, 0) for net in outputs(inst)]
    seen = set()
    while pending:
        net, gates = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            sink = term.getInst()
            if not term.isInputSignal() or sink == inst:
                continue
            if sequential(sink):
                if term.getMTerm().getName() == "D" and LANE.match(plain(sink.getName())):
                    return True
                continue
            step = 0 if repeater(sink) else 1
            if gates + step <= REACH:
                pending += [(other, gates + step) for other in outputs(sink)]
    return False


def lane_feeders(block):
    """Registers judged by this check, as (instance, found by name)."""
    found = []
    for inst in block.getInsts():
        if not sequential(inst) or inst.getMaster().getName().startswith(("ICG", "fakeram")):
            continue
        name = plain(inst.getName())
        if not name.startswith("u_search.") or LANE.match(name):
            continue
        if FEEDERS.match(name):
            found.append((inst, True))
        elif reaches_lane(inst):
            found.append((inst, False))
    return found


def main():
    args = options()
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, need_file(args.odb))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{args.odb} holds no block")
    block = chip.getBlock()

    feeders = lane_feeders(block)
    named = sum(1 for _, by_name in feeders if by_name)
    if named == 0:
        raise CheckError("no lane-feeding register found by name")

    found = []
    for inst, _ in feeders:
        nets = outputs(inst)
        if not nets:
            continue
        widest = None
        for net in nets:
            sinks, repeaters, _ = tree(net)
            item = (len(sinks), loads(net), len(repeaters), plain(inst.getName()),
                    plain(net.getName()), scan_sinks(sinks))
            widest = max(widest, item) if widest else item
        found.append(widest)
    found.sort(key=lambda item: (-item[0], -item[1], item[3]))
    over = [item for item in found if item[0] > args.max_fanout]

    print(f"database {args.odb}")
    print(f"{len(found)} lane-feeding registers, {named} by name and {len(feeders) - named} "
          f"more within {REACH} gates of a lane register")
    print(f"{'sinks':>5} {'net loads':>9} {'repeaters':>9}  register (output net)")
    for sinks, count, repeaters, name, net, scan in found[:args.show]:
        print(f"{sinks:>5} {count:>9} {repeaters:>9}  {name} ({net}"
              f"{', one sink is a scan input' if scan else ''})")
    print("sinks are counted past buffers and inverters, scan inputs included")

    finish(NAME, not over, f"worst fanout {found[0][0]} sinks past buffers ({found[0][3]}), "
           f"{len(over)} registers over {args.max_fanout}")


if __name__ == "__main__":
    if in_openroad():
        guard(NAME, main)
    else:
        guard(NAME, lambda: relaunch(NAME, os.path.abspath(__file__), sys.argv[1:], timeout=600))
