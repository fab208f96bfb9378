# Osoyoos-ME scan flop swap
import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

build = os.environ.get("BUILD_DIR", "build/flow")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_pdn.odb")
db = design.getDb()
block = design.getBlock()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan: no scan_en port net")
scan_enable_net = scan_enable.getNet()

# scan_replace fails on this kit, and swapMaster refuses a master with more pins, so
# each DFFHQNx* is rebuilt as its SDFHx* twin under the same name. SE goes to scan_en
# now, and SI stays open until the chains are stitched after global placement.
plain = re.compile(r"DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$")
swapped = Counter()
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith(("DFFHQx", "DFFLQ", "DFFASRHQN")):
        sys.exit(f"scan: {inst.getName()} is a {name}, which has no scan twin")
    match = plain.match(name)
    if not match:
        continue
    twin_name = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    twin = db.findMaster(twin_name)
    if twin is None:
        sys.exit(f"scan: no master {twin_name}")
    inst_name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst.destroy(inst)
    inst = odb.dbInst.create(block, twin, inst_name)
    for pin, net in nets.items():
        if net is not None:
            inst.findITerm(pin).connect(net)
    inst.findITerm("SE").connect(scan_enable_net)
    swapped[twin_name] += 1

left = [inst.getName() for inst in block.getInsts() if plain.match(inst.getMaster().getName())]
if left or not swapped:
    sys.exit(f"scan: {len(left)} flops left unswapped, {sum(swapped.values())} swapped")
for name, count in sorted(swapped.items()):
    print(f"scan: {count} flops to {name}")

block.globalConnect(False, False)
design.writeDb(f"{build}/4_1_scan_swap.odb")
