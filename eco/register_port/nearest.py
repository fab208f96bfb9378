# Osoyoos-ME register-port ECO: new cells' inputs moved to the nearest copy of their signal
#
# The patch takes a base net for a new cell's input wherever its value matches, and a
# signal that a buffer tree spreads over the block matches at every net of the tree. It
# can therefore take a net near the tree's root, far from the cell. In release 2.0 it took
# the inverted core reset at its only inverter, whose nearest other pin lies 85 um away,
# and the inverter's slew then failed and cost 107 ps of setup on the paths behind it.
# Each input of a new cell whose net has no other pin within the limit below moves to the
# net of the same signal, past buffers and inverters of the same parity, that has a pin
# nearest to the cell, which the base route already brings there.
import json
import math
import os
import sys

import odb
from openroad import Design, Tech

eco_dir = os.environ["ECO_DIR"]

# Within a few rows a new branch is short enough for any driver of the tree.
limit_um = 20.0


def fail(message):
    sys.exit(f"nearest: {message}")


tech = Tech()
design = Design(tech)
design.readDb(f"{eco_dir}/1_patch.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
design.evalTclString("source flow/corners.tcl")

report = json.load(open(f"{eco_dir}/1_patch.json"))
added = set(report["added"])


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def parity_of(inst):
    name = inst.getMaster().getName()
    if name.startswith(("BUF", "HB")):
        return 0
    if name.startswith("INV"):
        return 1
    return None


# Signal of every net: its source net past buffers and inverters, and the parity
source = {}


def signal(net):
    chain = []
    current = net
    while current.getName() not in source:
        iterm = driver(current)
        flip = parity_of(iterm.getInst()) if iterm is not None else None
        inputs = [i for i in iterm.getInst().getITerms() if i.isInputSignal()] if flip is not None else []
        if flip is None or not inputs or inputs[0].getNet() is None or len(chain) > 64:
            source[current.getName()] = (current.getName(), 0)
            break
        chain.append((current, flip))
        current = inputs[0].getNet()
    root, parity = source[current.getName()]
    for visited, flip in reversed(chain):
        parity ^= flip
        source[visited.getName()] = (root, parity)
    return source[net.getName()]


by_signal = {}
for net in block.getNets():
    if net.isSpecial() or driver(net) is None or net.getName().startswith("eco_"):
        continue
    if any(iterm.getMTerm().getName() == "CLK" for iterm in net.getITerms()):
        continue
    by_signal.setdefault(signal(net), []).append(net)


def reach(net, here):
    # Distance from a point to the nearest pin of a net that is not on a new cell
    pins = [centre(iterm.getInst()) for iterm in net.getITerms() if iterm.getInst().getName() not in added]
    return min((math.dist(here, pin) for pin in pins), default=math.inf)


# Moves
design.evalTclString("global_route -start_incremental")
moved = {}
for name in sorted(added):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no added cell {name}")
    here = centre(inst)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None or net.isSpecial() or net.getName().startswith("eco_"):
            continue
        distance = reach(net, here)
        if distance <= limit_um:
            continue
        best = min(by_signal.get(signal(net), [net]), key=lambda other: reach(other, here))
        best_distance = reach(best, here)
        pin = f"{name}/{iterm.getMTerm().getName()}"
        if best_distance > limit_um:
            print(f"nearest: {pin} on {net.getName()}, {distance:.1f} um, has no copy within {limit_um:.0f} um")
            continue
        iterm.disconnect()
        iterm.connect(best)
        moved[pin] = [net.getName(), best.getName()]
        print(f"nearest: {pin} moved from {net.getName()} ({distance:.1f} um) to {best.getName()} "
              f"({best_distance:.1f} um)")

# Route of the changed nets
for old, new in moved.values():
    for net in (block.findNet(old), block.findNet(new)):
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
design.evalTclString(f"global_route -end_incremental -congestion_report_file {eco_dir}/1_nearest_congestion.rpt")
print(f"nearest: {len(moved)} inputs moved")
with open(f"{eco_dir}/1_nearest.json", "w") as out:
    json.dump(moved, out, indent=1, sort_keys=True)
if moved:
    design.writeDb(f"{eco_dir}/1_patch.odb")
