# Osoyoos-ME register cloning
import fnmatch
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.abspath("signoff/checks"))
import check_fanout as rule  # noqa: E402

build = os.environ.get("BUILD_DIR", "build/flow")
limit = int(os.environ.get("CLONE_FANOUT", "24"))
keep = os.environ.get("SYNC_PATTERN", "*sync_stage*")
inverter_cell = os.environ.get("CLONE_INVERTER", "INVx3_ASAP7_75t_L")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_2_global_place.odb")
block = design.getBlock()
inverter_master = design.getDb().findMaster(inverter_cell)
if inverter_master is None:
    sys.exit(f"clone: no master {inverter_cell}")

# Stitching adds one scan input to every register output after this step, so each
# register keeps one sink of the limit free for it.
budget = limit - 1


def position(term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return box.xCenter(), box.yCenter()
    return term.getInst().getLocation()


def split(sinks, groups):
    if groups == 1:
        return [sinks]
    xs = [position(term)[0] for term in sinks]
    ys = [position(term)[1] for term in sinks]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    sinks = sorted(sinks, key=lambda term: position(term)[axis])
    low = groups // 2
    cut = round(len(sinks) * low / groups)
    return split(sinks[:cut], low) + split(sinks[cut:], groups - low)


def centroid(group):
    return (sum(position(term)[0] for term in group) // len(group),
            sum(position(term)[1] for term in group) // len(group))


def place(inst, location):
    inst.setLocation(*location)
    inst.setPlacementStatus("PLACED")


def sink_count(inst):
    net = inst.findITerm("QN").getNet()
    return len(rule.tree(net)[0]) if net is not None else 0


def downstream(inst, wide):
    return [term.getInst().getName() for term, _ in rule.tree(inst.findITerm("QN").getNet())[0]
            if isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "D"
            and term.getInst().getName() in wide and term.getInst() != inst]


def copy_order(wide):
    order = []
    visiting = set()

    def visit(name):
        if name in order or name in visiting:
            return
        visiting.add(name)
        for other in downstream(wide[name], wide):
            visit(other)
        order.append(name)

    for name in sorted(wide):
        visit(name)
    return order


def spread(inst):
    # Returns the copies and inverters made.
    name = inst.getName()
    net = inst.findITerm("QN").getNet()
    sinks, repeaters, nets = rule.tree(net)
    for repeater in repeaters:
        odb.dbInst.destroy(repeater)
    for other in nets:
        odb.dbNet.destroy(other)
    for term, _ in sinks:
        term.disconnect()

    groups = []
    for inverted in (False, True):
        members = [term for term, polarity in sinks if polarity == inverted]
        if members:
            count = math.ceil(len(members) / budget)
            groups += [(group, inverted) for group in split(members, count)]
    x0, y0 = inst.getLocation()
    groups.sort(key=lambda item: min(abs(position(term)[0] - x0) + abs(position(term)[1] - y0)
                                     for term in item[0]))

    copies = inverters = 0
    index = 0
    for number, (group, inverted) in enumerate(groups):
        if number == 0:
            driver_net = net
            suffix = ""
        else:
            index += 1
            while block.findInst(f"{name}_clone{index}") is not None:
                index += 1
            suffix = f"_clone{index}"
            copy = odb.dbInst.create(block, inst.getMaster(), f"{name}{suffix}")
            for pin in ("CLK", "D", "SE"):
                copy.findITerm(pin).connect(inst.findITerm(pin).getNet())
            driver_net = odb.dbNet.create(block, f"{net.getName()}{suffix}")
            copy.findITerm("QN").connect(driver_net)
            place(copy, centroid(group))
            copies += 1
        if inverted:
            gate = odb.dbInst.create(block, inverter_master, f"{name}{suffix}_inverter")
            gate.findITerm("A").connect(driver_net)
            driver_net = odb.dbNet.create(block, f"{net.getName()}{suffix}_inverted")
            gate.findITerm("Y").connect(driver_net)
            place(gate, centroid(group))
            inverters += 1
        for term in group:
            term.connect(driver_net)
    return copies, inverters, len(repeaters)


# Lane feeders, by the fanout check's own rule
feeders = [inst for inst, _ in rule.lane_feeders(block)]
sinks_before = {inst.getName(): sink_count(inst) for inst in feeders}
worst = max(sinks_before, key=sinks_before.get)
print(f"clone: {len(feeders)} lane feeders, worst {sinks_before[worst]} sinks past buffers "
      f"before ({worst})")

# Copies
# A feeder with more than the budget of sinks, counted past buffers and inverters, loses
# its synthesized repeaters and gets copies with the same clock, D and SE, each driving
# one cluster of sinks directly. Sinks that were behind an odd number of inverters are
# clustered apart and driven through one new inverter per cluster, since the flop has
# only the QN output. Repair buffers these nets again where slew needs it.
#
# A copy takes its D from the same net as the register, so it adds a sink to whatever
# drives that net. Wide feeders in a pipeline (the slot of stages 2 to 10) are copied
# from the last stage back, and rounds repeat until the copies have made no upstream
# register wide again.
copies = inverters = removed = 0
spread_names = set()
for _ in range(8):
    wide = {inst.getName(): inst for inst, _ in rule.lane_feeders(block) if sink_count(inst) > budget}
    if not wide:
        break
    for name in copy_order(wide):
        if fnmatch.fnmatch(name, keep):
            sys.exit(f"clone: {name} is a synchronizer stage and must not be copied")
        if sink_count(wide[name]) <= budget:
            continue
        made = spread(wide[name])
        copies += made[0]
        inverters += made[1]
        removed += made[2]
        spread_names.add(name)

block.globalConnect(False, False)

# Result, by the same rule
after = {}
for inst, _ in rule.lane_feeders(block):
    net = inst.findITerm("QN").getNet()
    after[inst.getName()] = len(rule.tree(net)[0]) if net is not None else 0
worst = max(after, key=after.get)
print(f"clone: {len(spread_names)} feeders over {budget} sinks, {copies} copies, {inverters} inverters, "
      f"{removed} synthesized repeaters removed")
print(f"clone: worst {after[worst]} sinks past buffers after ({worst}), plus one scan input")
if after[worst] > budget:
    sys.exit(f"clone: {worst} still drives {after[worst]} sinks")

design.writeDb(f"{build}/4_3_clone.odb")
