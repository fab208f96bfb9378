# Deliberate test bug: the argmin's second fold is built of RVT cells (openroad -python slow_argmin.py DB)
import re
import sys

import odb

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
target = re.compile(r"u_search\.u_argmin\.second_key")


def register(inst):
    master = inst.getMaster()
    return master.isBlock() or re.match(r"(SDF|DFF|DHL|DLL|ICG)", master.getName()) is not None


# Fan-in cone of the second_key registers, back to the launching registers
cone = set()
pending = [term.getNet() for inst in block.getInsts()
           if register(inst) and target.match(inst.getName().replace("\\", ""))
           for term in inst.getITerms() if term.getMTerm().getName() == "D" and term.getNet()]
seen = set()
while pending:
    net = pending.pop()
    if net.getId() in seen:
        continue
    seen.add(net.getId())
    for term in net.getITerms():
        inst = term.getInst()
        if not term.isOutputSignal() or register(inst) or inst.getName() in cone:
            continue
        cone.add(inst.getName())
        pending += [other.getNet() for other in inst.getITerms()
                    if other.isInputSignal() and other.getNet() is not None]

swapped = 0
for name in sorted(cone):
    inst = block.findInst(name)
    master = inst.getMaster().getName()
    stem = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_", master)
    twin = database.findMaster(stem + "R") if stem != master else None
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"fault: {swapped} of {len(cone)} cells before the second_key registers swapped to RVT")

odb.write_db(database, path)
