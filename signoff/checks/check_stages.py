#!/usr/bin/env python3
"""Stage balance of the search pipeline, window read to winner, at SS."""

import argparse
import glob
import gzip
import os
import re
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (ROOT, CheckError, finish, guard, in_openroad, need_file,  # noqa: E402
                      relaunch, work_dir)

NAME = "check-stages"
PERIOD = 841.7
SPREAD = 168.0
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# Capturing registers of each stage. Stages 2 and 3 share u_interp and are told apart by
# whether the aligned span reaches the register's D input through logic alone. Synthesis
# may name a flop after any alias of its output, so stage 4 takes every lane register
# that is not a row sum or an accumulator.
STAGES = [
    (1, "read and align", r"u_search\.u_aligner\.span"),
    (2, "horizontal", None),
    (3, "vertical and round", r"u_search\.u_ref_rows\."),
    (4, "absolute difference", r"u_search\.g_lane\[\d+\]\.u_lane\.(?!row_sum|total)"),
    (5, "row sum", r"u_search\.g_lane\[\d+\]\.u_lane\.row_sum"),
    (6, "accumulate", r"u_search\.g_lane\[\d+\]\.u_lane\.total[01]"),
    (7, "argmin pairs", r"u_search\.u_argmin\.first_key"),
    (8, "argmin fours", r"u_search\.u_argmin\.second_key"),
    (9, "argmin last", r"u_search\.u_argmin\.best_(sad|rank)"),
    (10, "merge", r"u_search\.(u_merge\.|u_sequencer\.center_[xy])"),
]
INTERP = re.compile(r"u_search\.u_interp\.")
SPAN = re.compile(STAGES[0][2])


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--sdc", default="constraints/osoyoos_me_func.sdc")
    parser.add_argument("--propagated", action="store_true",
                        help="time with the built clock tree instead of ideal clocks")
    parser.add_argument("--unplaced", action="store_true",
                        help="accept an unplaced database and time it without wires")
    parser.add_argument("--paths", type=int, default=50,
                        help="worst paths by slack searched for the worst delay of a stage")
    parser.add_argument("--period", type=float, default=PERIOD,
                        help="clk period in ps; the spread limit is 20%% of it (168 ps at 841.7)")
    args = parser.parse_args()
    args.spread = SPREAD if args.period == PERIOD else round(0.2 * args.period, 1)
    return args


def liberty_files():
    """Slow-corner views of every Vt, unpacked once under the scratch folder."""
    unpacked = work_dir("lib")
    files = []
    for packed in sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")):
        name = os.path.basename(packed)
        if "_SRAM_" in name or name.endswith("_FAKE.lib"):
            continue
        if not name.endswith(".gz"):
            files.append(packed)
            continue
        target = os.path.join(unpacked, name[:-3])
        if not os.path.exists(target):
            with gzip.open(packed, "rb") as source, open(target + ".tmp", "wb") as out:
                shutil.copyfileobj(source, out)
            os.replace(target + ".tmp", target)
        files.append(target)
    files.append(os.environ.get("SRAM_LIB", f"{PLATFORM}/lib/NLDM/fakeram7_64x256.lib"))
    for path in files:
        need_file(path)
    if len(files) < 16:
        raise CheckError(f"only {len(files)} Liberty files found for SS")
    return files


def registers(design, block):
    """Sequential instances by their names as the timer prints them."""
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not design.isSequential(master):
            continue
        flops[inst.getName().replace("\\", "")] = inst
    if not flops:
        raise CheckError("no registers found, is the Liberty loaded?")
    return flops


def span_reach(design, flops):
    """Nets that the span registers reach through combinational cells only."""
    reached = set()
    pending = []
    for name, inst in flops.items():
        if SPAN.match(name):
            pending += [term.getNet() for term in inst.getITerms()
                        if term.isOutputSignal() and term.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in reached:
            continue
        reached.add(net.getName())
        for sink in net.getITerms():
            inst = sink.getInst()
            if not sink.isInputSignal() or inst.getMaster().isBlock() or \
                    inst.getName().replace("\\", "") in flops:
                continue
            pending += [term.getNet() for term in inst.getITerms()
                        if term.isOutputSignal() and term.getNet()]
    return reached


def data_pin(inst):
    for term in inst.getITerms():
        if term.getMTerm().getName() == "D":
            return term
    return None


def stage_of(name, from_span):
    if INTERP.match(name):
        return 2 if from_span else 3
    for number, _, pattern in STAGES:
        if pattern and re.match(pattern, name):
            return number
    return None


def group(design, block):
    flops = registers(design, block)
    reached = span_reach(design, flops)
    groups = {number: [] for number, _, _ in STAGES}
    for name, inst in flops.items():
        pin = data_pin(inst)
        if pin is None:
            continue
        number = stage_of(name, pin.getNet() is not None and pin.getNet().getName() in reached)
        if number:
            groups[number].append(f"{name}/D")
    return groups


def checked(design, command):
    """Evaluate Tcl and raise on an error, which evalTclString would return as text."""
    design.evalTclString(f"set ::check_status [catch {{{command}}} ::check_result]")
    result = design.evalTclString("set ::check_result")
    if design.evalTclString("set ::check_status") != "0":
        raise CheckError(f"{command.split()[0]} failed: {result.strip()[:300]}")
    return result


WORST = """
if {[llength [get_pins -quiet $stage_pins]] != [llength $stage_pins]} {
    error "some pins of the stage are not found"
}
set found {}
foreach end [find_timing_paths -to [get_pins $stage_pins] -path_delay max \\
        -group_path_count %d -endpoint_path_count 1] {
    lappend found [join [list [$end data_arrival_time] [$end source_clk_latency] \\
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] " "]
}
join $found "\\n"
"""


def main():
    args = options()
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    tcl = lambda command: checked(design, command)  # noqa: E731
    os.environ.setdefault("TIMING_ROLE", "slow")

    tcl(f"read_db {need_file(args.odb)}")
    for path in liberty_files():
        tcl(f"read_liberty {path}")
    block = design.getBlock()

    if args.propagated:
        tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {need_file(os.path.join(ROOT, args.sdc))}")
    clocks = "propagated" if args.propagated else "ideal"

    # This OpenROAD crashes when an SDC is read after the parasitics are estimated.
    unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
    if unplaced and not args.unplaced:
        raise CheckError(f"{unplaced} instances are not placed")
    if unplaced:
        wires = "none (the database is not placed)"
    else:
        tcl(f"source {need_file(os.environ.get('SET_RC_TCL', PLATFORM + '/setRC.tcl'))}")
        tcl("estimate_parasitics -placement")
        wires = "estimated from placement"

    groups = group(design, block)
    rows = []
    for number, title, _ in STAGES:
        pins = groups[number]
        if not pins:
            raise CheckError(f"stage {number} ({title}) has no capturing registers")
        tcl("set stage_pins {" + " ".join("{" + pin + "}" for pin in pins) + "}")
        found = tcl(WORST % args.paths)
        paths = [line.split(" ") for line in found.splitlines() if line.strip()]
        if any(len(path) != 4 for path in paths):
            raise CheckError(f"unparsed path line in stage {number}: {found[:200]}")
        if not paths:
            raise CheckError(f"no timed path ends in stage {number} ({title}): {found[:200]}")
        worst = max(paths, key=lambda path: float(path[0]) - float(path[1]))
        delay = (float(worst[0]) - float(worst[1])) * 1e12
        rows.append((number, title, len(pins), delay, worst[2], worst[3]))

    print(f"database {args.odb}")
    print(f"timing: SS, {clocks} clocks, parasitics {wires}")
    print(f"{'stage':>5}  {'work':<20} {'regs':>5} {'delay ps':>9}  start point -> end point")
    for number, title, count, delay, start, end in rows:
        print(f"{number:>5}  {title:<20} {count:>5} {delay:9.1f}  {start} -> {end}")

    slowest = max(rows, key=lambda row: row[3])
    fastest = min(rows, key=lambda row: row[3])
    spread = slowest[3] - fastest[3]
    finish(NAME, spread <= args.spread,
           f"spread {spread:.1f} ps between stage {slowest[0]} ({slowest[3]:.1f} ps) and "
           f"stage {fastest[0]} ({fastest[3]:.1f} ps), limit {args.spread:g} ps "
           f"(20% of {args.period:g} ps), {clocks} clocks, parasitics {wires}")


if __name__ == "__main__":
    if in_openroad():
        guard(NAME, main)
    else:
        guard(NAME, lambda: relaunch(NAME, os.path.abspath(__file__), sys.argv[1:], timeout=1800))
