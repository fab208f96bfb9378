# Osoyoos-ME register cloning
import fnmatch
import math
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ.get("BUILD_DIR", "build/flow")
limit = int(os.environ.get("CLONE_FANOUT", "24"))
keep = os.environ.get("SYNC_PATTERN", "*sync_stage*")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_2_global_place.odb")
block = design.getBlock()


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def tree(net, found=None):
    # Sinks of a register through the buffers that synthesis and placement put on it
    if found is None:
        found = {"loads": [], "ports": [], "buffers": [], "nets": []}
    found["nets"].append(net)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            found["buffers"].append(inst)
            output = next(term for term in inst.getITerms() if term.isOutputSignal()).getNet()
            if output is not None:
                tree(output, found)
        else:
            found["loads"].append(iterm)
    found["ports"] += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def fanout(inst):
    net = inst.findITerm("QN").getNet()
    if net is None:
        return 0
    found = tree(net)
    return len(found["loads"]) + len(found["ports"])


def position(iterm):
    return iterm.getInst().getLocation()


def split(loads, groups):
    if groups == 1:
        return [loads]
    xs = [position(iterm)[0] for iterm in loads]
    ys = [position(iterm)[1] for iterm in loads]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    loads = sorted(loads, key=lambda iterm: position(iterm)[axis])
    low = groups // 2
    cut = round(len(loads) * low / groups)
    return split(loads[:cut], low) + split(loads[cut:], groups - low)


flops = [inst for inst in block.getInsts() if is_flop(inst)]
before = {inst.getName(): fanout(inst) for inst in flops}
worst = max(before, key=before.get)
print(f"clone: max fanout before {before[worst]} ({worst})")

# Copies
# A register with more than CLONE_FANOUT sinks, counted through buffers, gets copies
# with the same clock, D and SE, each serving one cluster of its loads. Synchronizer
# stages are never copied, since copies of a stage could resolve a metastable input
# differently.
copies = 0
cloned = 0
for inst in flops:
    name = inst.getName()
    if before[name] <= limit or fnmatch.fnmatch(name, keep):
        continue
    net = inst.findITerm("QN").getNet()
    found = tree(net)

    # The buffer tree goes, and each copy drives its own cluster directly. The ports
    # stay on the register itself, with the cluster nearest to it.
    for buffer in found["buffers"]:
        odb.dbInst.destroy(buffer)
    for bterm in found["ports"]:
        bterm.disconnect()
        bterm.connect(net)
    for iterm in found["loads"]:
        iterm.disconnect()
    for other in found["nets"]:
        if other != net:
            odb.dbNet.destroy(other)
    groups = split(found["loads"], math.ceil(before[name] / limit))
    x0, y0 = inst.getLocation()
    groups.sort(key=lambda group: min(abs(position(iterm)[0] - x0) + abs(position(iterm)[1] - y0)
                                      for iterm in group))
    for iterm in groups[0]:
        iterm.connect(net)
    for index, group in enumerate(groups[1:], start=1):
        copy = odb.dbInst.create(block, inst.getMaster(), f"{name}_clone{index}")
        for pin in ("CLK", "D", "SE"):
            copy.findITerm(pin).connect(inst.findITerm(pin).getNet())
        copy_net = odb.dbNet.create(block, f"{net.getName()}_clone{index}")
        copy.findITerm("QN").connect(copy_net)
        for iterm in group:
            iterm.connect(copy_net)
        x = sum(position(iterm)[0] for iterm in group) // len(group)
        y = sum(position(iterm)[1] for iterm in group) // len(group)
        copy.setLocation(x, y)
        copy.setPlacementStatus("PLACED")
        copies += 1
    cloned += 1

block.globalConnect(False, False)
after = max(fanout(inst) for inst in block.getInsts()
            if is_flop(inst) and not fnmatch.fnmatch(inst.getName(), keep))
print(f"clone: {cloned} registers over {limit} sinks, {copies} copies, max fanout after {after}")
if after > limit:
    sys.exit(f"clone: a register still drives {after} sinks")

design.writeDb(f"{build}/4_3_clone.odb")
