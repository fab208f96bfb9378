#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched netlist."""

import argparse
import glob
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import (ROOT, CheckError, finish, guard, in_openroad, need_file,  # noqa: E402
                      need_tool, run, work_dir)

NAME = "check-scan"
CHAINS = 8
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
REPEATER = re.compile(r"(BUF|INV|HB)")
RECORD_COLUMNS = ["chain", "clock", "length", "polarity", "first", "last"]


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default="build/flow/4_place.odb")
    parser.add_argument("--work", default="scan")
    parser.add_argument("--record", help="the flow's chain record, by default beside the database")
    parser.add_argument("--trace", help=argparse.SUPPRESS)
    return parser.parse_args()


# Netlist trace, run inside openroad

def follow(net, seen):
    """SI pins and scan_out ports that net reaches through repeaters, with inversions."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, inverted = pending.pop()
        if net.getName() in seen:
            raise CheckError(f"the scan path loops at net {net.getName()}")
        seen.add(net.getName())
        for term in net.getBTerms():
            if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out["):
                found.append(("port", term, inverted))
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI":
                found.append(("flop", term, inverted))
            elif REPEATER.match(inst.getMaster().getName()):
                outputs = [out for out in inst.getITerms() if out.isOutputSignal()]
                if len(outputs) == 1 and outputs[0].getNet() is not None:
                    flips = 1 if inst.getMaster().getName().startswith("INV") else 0
                    pending.append((outputs[0].getNet(), inverted ^ flips))
    return found


def clock_root(net, roots):
    """The input port that a clock net comes from, through buffers and clock gates."""
    path = []
    while net is not None and net.getName() not in roots:
        if net.getName() in path:
            break
        path.append(net.getName())
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            roots[net.getName()] = ports[0]
            break
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        gate = inst.getMaster().getName().startswith("ICG")
        inputs = [term for term in inst.getITerms() if term.isInputSignal()
                  and (not gate or term.getMTerm().getName() == "CLK")]
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    root = roots.get(net.getName()) if net is not None else None
    for name in path:
        roots[name] = root
    return root


def trace_chain(block, index, roots):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        raise CheckError(f"scan_in[{index}] is missing or unconnected")
    net = port.getNet()
    flops = []
    inverted = 0
    seen = set()
    while True:
        found = follow(net, seen)
        if len(found) != 1:
            names = ", ".join(f"{term.getInst().getName()}/SI" if kind == "flop"
                              else term.getName() for kind, term, _ in found) or "nothing"
            after = flops[-1].getName() if flops else f"scan_in[{index}]"
            raise CheckError(f"chain {index} after {after} reaches {names}")
        kind, term, flips = found[0]
        inverted ^= flips
        if kind == "port":
            if term.getName() != f"scan_out[{index}]":
                raise CheckError(f"chain {index} ends on {term.getName()}")
            break
        flop = term.getInst()
        flops.append(flop)
        inverted ^= 1
        output = flop.findITerm("QN")
        if output is None or output.getNet() is None:
            raise CheckError(f"chain {index} stops at {flop.getName()}, whose QN is open")
        net = output.getNet()
    if not flops:
        raise CheckError(f"chain {index} holds no register")
    clocks = set()
    for flop in flops:
        pin = flop.findITerm("CLK")
        root = clock_root(pin.getNet(), roots) if pin is not None else None
        if root is None:
            raise CheckError(f"the clock of {flop.getName()} on chain {index} comes from no input port")
        clocks.add(root)
    return {"length": len(flops), "inverting": bool(inverted), "first": flops[0].getName(),
            "last": flops[-1].getName(), "clock": " and ".join(sorted(clocks)),
            "names": [flop.getName() for flop in flops]}


def trace(odb_path, folder):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(need_file(odb_path))
    block = design.getBlock()
    roots = {}
    chains = [trace_chain(block, index, roots) for index in range(CHAINS)]
    chained = {name for chain in chains for name in chain["names"]}
    scan_flops = [inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFF")]
    netlist = os.path.join(folder, "netlist.v")
    design.evalTclString(f"write_verilog {netlist}")
    need_file(netlist)
    for chain in chains:
        del chain["names"]
    with open(os.path.join(folder, "chains.json"), "w") as out:
        json.dump({"chains": chains, "scan_flops": len(scan_flops),
                   "unchained": sorted(set(scan_flops) - chained)[:20],
                   "unchained_count": len(set(scan_flops) - chained),
                   "plain_flops": len(plain)}, out, indent=1)
    print("trace done")


# Simulation, run in plain python

def cell_models(folder):
    """Kit models renamed for every Vt in the netlist, flops with a small clock-to-output.

    Clock buffers and gates are zero-delay here, so a flop whose clock passes one more
    gate than its neighbour would see the neighbour's new output in the same edge. The
    100 ps on every flop output keeps the shift free of such races.
    """
    sources = sorted(glob.glob(f"{PLATFORM}/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"))
    sources.append(f"{PLATFORM}/verilog/stdcell/empty.v")
    for source in sources:
        need_file(source)
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as out:
        for source in sources:
            with open(source) as text:
                body = text.read()
            body = re.sub(r"buf \((Q|QN), int_fwire_IQN\);", r"buf #0.1 (\1, int_fwire_IQN);", body)
            for vt in ("R", "L", "SL"):
                out.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
                out.write("\n")
    return path


def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_record(path):
    """Rows of the flow's chain record, as the netlist trace gives them."""
    name = os.path.relpath(path, ROOT)
    if not os.path.isfile(path):
        raise CheckError(f"no chain record {name}")
    with open(path) as text:
        lines = [line.split() for line in text.read().splitlines() if line.strip()]
    if not lines or lines[0] != RECORD_COLUMNS:
        raise CheckError(f"{name} does not start with the columns {' '.join(RECORD_COLUMNS)}")
    rows = []
    for number, fields in enumerate(lines[1:]):
        if (len(fields) != len(RECORD_COLUMNS) or fields[0] != str(number)
                or not fields[2].isdigit() or fields[3] not in ("inverting", "non-inverting")):
            raise CheckError(f"{name} has an unreadable row for chain {number}: {' '.join(fields)}")
        rows.append({"clock": fields[1], "length": int(fields[2]),
                     "inverting": fields[3] == "inverting",
                     "first": unescaped(fields[4]), "last": unescaped(fields[5])})
    if len(rows) != CHAINS:
        raise CheckError(f"{name} lists {len(rows)} chains, not {CHAINS}")
    return rows


def polarity(inverting):
    return "inverting" if inverting else "non-inverting"


def compare_record(path, chains):
    name = os.path.relpath(path, ROOT)
    disagreements = []
    for index, (row, chain) in enumerate(zip(read_record(path), chains)):
        pairs = [("clock", chain["clock"], row["clock"]),
                 ("length", chain["length"], row["length"]),
                 ("polarity", polarity(chain["inverting"]), polarity(row["inverting"])),
                 ("first", unescaped(chain["first"]), row["first"]),
                 ("last", unescaped(chain["last"]), row["last"])]
        fields = [f"{field} {traced} against {recorded}" for field, traced, recorded in pairs
                  if traced != recorded]
        if fields:
            disagreements.append(f"chain {index} disagrees with {name} (netlist against record): "
                                 + ", ".join(fields))
    if len(disagreements) > 1:
        for line in disagreements:
            print(line)
    if disagreements:
        more = len(disagreements) - 1
        others = ""
        if more == 1:
            others = ", and 1 more chain disagrees"
        elif more > 1:
            others = f", and {more} more chains disagree"
        raise CheckError(disagreements[0] + others)
    print(f"clock, length, polarity and end registers of every chain agree with {name}")


def main():
    args = options()
    if args.trace:
        try:
            trace(args.odb, args.trace)
        except CheckError as error:
            print(f"trace error: {error}")
            sys.exit(1)
        return

    openroad = need_tool(os.environ.get("OPENROAD", "openroad"))
    iverilog = need_tool("iverilog")
    vvp = need_tool("vvp")
    odb_path = os.path.join(ROOT, args.odb)
    need_file(odb_path)
    folder = work_dir(args.work)
    for stale in ("netlist.v", "chains.json", "scan_tb.vvp"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    log = os.path.join(folder, "trace.log")
    try:
        lines = run([openroad, "-python", "-no_init", "-no_splash", "-exit", "-threads", "2",
                     os.path.abspath(__file__), odb_path, "--trace", folder], log, timeout=900)
    except CheckError:
        with open(log) as text:
            errors = [line for line in text.read().splitlines() if line.startswith("trace error: ")]
        if errors:
            raise CheckError(errors[0][len("trace error: "):])
        raise
    if "trace done" not in lines:
        raise CheckError(f"the netlist trace did not finish, see {os.path.relpath(folder, ROOT)}/trace.log")
    with open(need_file(os.path.join(folder, "chains.json"))) as text:
        traced = json.load(text)
    chains = traced["chains"]
    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['length']} registers, "
              f"{polarity(chain['inverting'])}, clock {chain['clock']}, "
              f"{unescaped(chain['first'])} to {unescaped(chain['last'])}")
    print(f"{sum(chain['length'] for chain in chains)} of {traced['scan_flops']} scan flops "
          f"on the chains, {traced['plain_flops']} flops without scan")
    record = os.path.join(ROOT, args.record) if args.record else os.path.splitext(odb_path)[0] + ".chains"
    compare_record(record, chains)

    with open(os.path.join(folder, "chains.svh"), "w") as out:
        lengths = ", ".join(f"16'd{chain['length']}" for chain in reversed(chains))
        inverts = "".join("1" if chain["inverting"] else "0" for chain in reversed(chains))
        out.write(f"localparam logic [127:0] LENGTHS = {{{lengths}}};\n")
        out.write(f"localparam logic [7:0] INVERT = 8'b{inverts};\n")

    image = os.path.join(folder, "scan_tb.vvp")
    bench = need_file(os.path.join(ROOT, "signoff", "checks", "scan_tb.sv"))
    sram = need_file(os.path.join(ROOT, "rtl", "sram", "fakeram7_64x256.v"))
    run([iverilog, "-g2012", "-o", image, "-s", "scan_tb", "-I", folder, bench,
         os.path.join(folder, "netlist.v"), cell_models(folder), sram],
        os.path.join(folder, "compile.log"), timeout=600)
    lines = run([vvp, "-n", image], os.path.join(folder, "simulate.log"), timeout=1200)

    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    done = [re.match(r"scan_tb done: (\d+) mismatches", line) for line in lines]
    done = [match for match in done if match]
    if len(done) != 1:
        raise CheckError("the simulation did not reach its end line")
    checked = [line for line in lines if re.match(r"chain \d: length \d+, .*, 80 bits checked", line)]
    if len(checked) != CHAINS:
        raise CheckError("not every chain was checked over the whole pattern")
    for line in mismatches:
        print(line)

    count = int(done[0].group(1))
    missing = traced["unchained_count"]
    if missing:
        print(f"not on a chain: {', '.join(traced['unchained'])}")
    lengths = "/".join(str(chain["length"]) for chain in chains)
    finish(NAME, count == 0 and missing == 0 and traced["plain_flops"] == 0,
           f"{count} mismatches shifting 80 bits through 8 chains of {lengths} registers, "
           f"{missing} scan flops off the chains, {traced['plain_flops']} flops without scan")


if __name__ == "__main__":
    guard(NAME, main)
