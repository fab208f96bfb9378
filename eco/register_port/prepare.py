# Osoyoos-ME register-port ECO: a base for the release's patch script
#
# The patch script compares two netlists point by point and needs every register of the
# base in the new netlist. The mend removes the level synchronizer of the core reset, so
# we take its registers out of the routed base first, close the scan chains over them and
# remove the buffers that fed only them. Their output nets that still have loads become
# inputs of the base netlist, so that the logic behind them compares as changed and is
# patched. The base netlist is written from the database itself, because the part has
# been patched and swapped since its synthesis.
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

eco_dir = os.environ["ECO_DIR"]
base_db = os.environ["ECO_BASE_DB"]
base_chains = os.environ["ECO_BASE_CHAINS"]
new_netlist = os.environ["ECO_NEW_NETLIST"]
expected_removed = sorted(os.environ["ECO_REMOVED"].split())
libraries = os.environ["SYNTH_LIBS"].split() + [os.environ["SYNTH_DFF_LIB"]]
top = os.environ["TOP"]


def fail(message):
    sys.exit(f"prepare: {message}")


tech = Tech()
design = Design(tech)
design.readDb(base_db)
block = design.getBlock()
design.evalTclString("source flow/corners.tcl")

# Registers of the base that the new netlist no longer has
new_cells = json.load(open(new_netlist))["modules"][top]["cells"]
clone = re.compile(r"(.*)_clone\d+$")
removed = []
for inst in block.getInsts():
    name = inst.getName()
    if not inst.getMaster().isSequential() or name.startswith(("_", "$")) or clone.match(name):
        continue
    if name not in new_cells and name.replace("\\", "") not in new_cells:
        removed.append(name)
removed.sort()
print(f"prepare: {len(removed)} registers of the base are not in the new netlist: {', '.join(removed)}")
if removed != expected_removed:
    fail(f"expected to remove {', '.join(expected_removed) or 'nothing'}")


# Scan chains of the base
def scan_loads(net, seen=None):
    # Loads of a net that lie on a scan path: scan inputs, and buffers or inverters that
    # lead to one or to a scan_out port buffer.
    seen = set() if seen is None else seen
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            loads.append(iterm)
        elif inst.getName().startswith("scan_out_port_buffer"):
            loads.append(iterm)
        elif inst.getMaster().getName().startswith(("BUF", "HB", "INV")) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = [o for o in inst.getITerms() if o.isOutputSignal()][0].getNet()
            if output is not None and scan_loads(output, seen):
                loads.append(iterm)
    return loads


def next_in_chain(inst):
    frontier = [inst.findITerm("QN").getNet()]
    found = []
    while frontier:
        net = frontier.pop()
        for iterm in scan_loads(net):
            owner = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(owner)
            elif not owner.getName().startswith("scan_out_port_buffer"):
                frontier.append([o for o in owner.getITerms() if o.isOutputSignal()][0].getNet())
    if len(found) > 1:
        fail(f"{inst.getName()} reaches {len(found)} scan inputs")
    return found[0] if found else None


with open(base_chains) as text:
    header, *rows = [line.split() for line in text.read().splitlines() if line.strip()]
chains = []
for row in rows:
    record = dict(zip(header, row))
    names = []
    inst = block.findInst(record["first"])
    while inst is not None:
        names.append(inst.getName())
        if inst.getName() == record["last"]:
            break
        inst = next_in_chain(inst)
    if not names or names[-1] != record["last"] or len(names) != int(record["length"]):
        fail(f"chain {record['chain']} of the record does not trace in the base")
    record["names"] = names
    chains.append(record)

# Removal
# Edits start here, so that the incremental global route sees every net they touch.
design.evalTclString("global_route -start_incremental")
pins_before = {net.getName(): sorted((i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms())
               for net in block.getNets() if not net.isSpecial()}

# A register's scan loads move to the net on its own scan input, which closes the chain
# over it. One register less turns the chain's polarity over, since each inverts.
touched = []
left_loaded = []
for name in removed:
    inst = block.findInst(name)
    record = next((r for r in chains if name in r["names"]), None)
    scan_in = inst.findITerm("SI").getNet()
    output = inst.findITerm("QN").getNet()
    if record is not None:
        for iterm in scan_loads(output):
            iterm.disconnect()
            iterm.connect(scan_in)
        record["names"].remove(name)
        record["length"] = str(len(record["names"]))
        record["polarity"] = "non-inverting" if record["polarity"] == "inverting" else "inverting"
        record["first"] = record["names"][0]
        record["last"] = record["names"][-1]
        print(f"prepare: {name} taken out of chain {record['chain']}, now {record['length']} registers")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial() and iterm.isInputSignal():
            touched.append(net.getName())
    odb.dbInst_destroy(inst)
    if output is not None:
        left_loaded.append(output.getName())

# Buffers that fed only the removed registers
dead = []
while touched:
    net = block.findNet(touched.pop())
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if iterm.isOutputSignal() and inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
            touched.append(inst.findITerm("A").getNet().getName())
            dead.append(inst.getName())
            odb.dbInst_destroy(inst)
    if not net.getITerms() and not net.getBTerms():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        odb.dbNet_destroy(net)
print(f"prepare: {len(dead)} buffers removed with them{': ' + ', '.join(dead) if dead else ''}")

cut = []
for net in filter(None, map(block.findNet, left_loaded)):
    if any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
        cut.append(net.getName())
    else:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        odb.dbNet_destroy(net)

# Every net whose pins changed loses its wires and is routed again.
rerouted = []
for net in block.getNets():
    if net.isSpecial():
        continue
    pins = sorted((i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms())
    if pins_before.get(net.getName()) != pins:
        rerouted.append(net.getName())
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
design.evalTclString(f"global_route -end_incremental -congestion_report_file {eco_dir}/0_base_congestion.rpt")
print(f"prepare: {len(rerouted)} nets to route again: {', '.join(rerouted)}")

design.writeDb(f"{eco_dir}/0_base.odb")
with open(f"{eco_dir}/0_base.chains", "w") as out:
    out.write(" ".join(header) + "\n")
    for record in chains:
        out.write(" ".join(record[column] for column in header) + "\n")


# Base netlist, in the form that yosys writes
# Cells take their LVT twin's name, which has the same function and is the one in the
# synthesis libraries. A clone is its original's output. The scan pins of the flops and
# the scan outputs are left out, since the new netlist has plain flops and scan_out tied
# low.
def liberty_cells(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    names.add(match.group(1))
    return names


def twin(master):
    return re.sub(r"_ASAP7_75t_(R|SL|L)$", "_ASAP7_75t_L", master)


liberty = liberty_cells(libraries)
bits = {}


def bit_of(net):
    if net.getName() not in bits:
        bits[net.getName()] = len(bits) + 2
    return bits[net.getName()]


outputs_of = {}
for inst in block.getInsts():
    if clone.match(inst.getName()):
        original = block.findInst(clone.match(inst.getName()).group(1))
        if original is None or twin(original.getMaster().getName()) != twin(inst.getMaster().getName()):
            fail(f"{inst.getName()} has no original of its own function")
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                outputs_of[iterm.getNet().getName()] = original.findITerm(iterm.getMTerm().getName()).getNet()

cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if clone.match(inst.getName()):
        continue
    signal = [iterm for iterm in inst.getITerms()
              if iterm.getNet() is not None and not iterm.getNet().isSpecial()]
    kind = twin(master.getName())
    if not signal:
        continue
    if not master.isBlock() and kind not in liberty:
        fail(f"{inst.getName()} is a {master.getName()}, which the synthesis libraries don't have")
    connections = {}
    for iterm in signal:
        pin = iterm.getMTerm().getName()
        if master.getName().startswith("SDF") and pin in ("SI", "SE"):
            continue
        net = outputs_of.get(iterm.getNet().getName(), iterm.getNet())
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if master.isBlock() and match:
            connections.setdefault(match.group(1), {})[int(match.group(2))] = bit_of(net)
        else:
            connections[pin] = [bit_of(net)]
    for pin, value in connections.items():
        if isinstance(value, dict):
            connections[pin] = [value[index] for index in sorted(value)]
    cells[inst.getName().replace("\\", "")] = {"type": kind if not master.isBlock() else master.getName(),
                             "connections": connections}

ports = {}
for bterm in block.getBTerms():
    if bterm.getNet() is None or bterm.getNet().isSpecial():
        continue
    direction = "input" if bterm.getIoType() == "INPUT" else "output"
    bit = "0" if bterm.getName().startswith("scan_out") else bit_of(bterm.getNet())
    ports[bterm.getName()] = {"direction": direction, "bits": [bit]}
for name in cut:
    ports[f"removed_{name}".replace("\\", "")] = {"direction": "input", "bits": [bit_of(block.findNet(name))]}
print(f"prepare: {len(cut)} nets of removed registers kept as base inputs: {', '.join(cut)}")

netnames = {name.replace("\\", ""): {"bits": [bit]} for name, bit in bits.items()}
with open(f"{eco_dir}/0_base.json", "w") as out:
    json.dump({"modules": {top: {"ports": ports, "cells": cells, "netnames": netnames}}}, out)
print(f"prepare: base netlist of {len(cells)} cells and {len(ports)} ports")
