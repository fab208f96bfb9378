# Osoyoos-ME release 1.2 against release 1.1: places, wires and the masters of the swap list
import csv
import sys

import odb

start_path, final_path, swap_list = sys.argv[1:4]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def wire(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = []
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        shapes.append((opcode, decoder.getLayer().getName() if decoder.getLayer() else "",
                       decoder.getPoint() if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) else None,
                       decoder.getVia().getName() if opcode == odb.dbWireDecoder.VIA and decoder.getVia() else None))
        opcode = decoder.next()
    return shapes


def special_wires(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer().getName() if box.getTechLayer() else box.getBlockVia().getName()
            boxes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(boxes)


_, start = load(start_path)
_, final = load(final_path)

with open(swap_list) as table:
    swaps = {row["instance"]: (row["from"], row["to"]) for row in csv.DictReader(table, delimiter="\t")}

faults = []
changed = 0
final_insts = {inst.getName().replace("\\", ""): inst for inst in final.getInsts()}
for inst in start.getInsts():
    name = inst.getName().replace("\\", "")
    other = final_insts.pop(name, None)
    if other is None:
        faults.append(f"{name} removed")
        continue
    if inst.getLocation() != other.getLocation() or inst.getOrient() != other.getOrient():
        faults.append(f"{name} moved")
    before, after = inst.getMaster().getName(), other.getMaster().getName()
    if before != after:
        changed += 1
        if swaps.get(name) != (before, after):
            faults.append(f"{name} is {after}, was {before}, not as the swap list says")
    elif name in swaps:
        faults.append(f"{name} is in the swap list but kept {before}")
faults += [f"{name} added" for name in final_insts]

nets = 0
final_nets = {net.getName(): net for net in final.getNets()}
for net in start.getNets():
    other = final_nets.get(net.getName())
    if other is None:
        faults.append(f"net {net.getName()} removed")
        continue
    nets += 1
    if wire(net) != wire(other):
        faults.append(f"net {net.getName()} has other wires")
    if net.isSpecial() and special_wires(net) != special_wires(other):
        faults.append(f"special net {net.getName()} has other wires")

for fault in faults[:20]:
    print(f"compare-db: {fault}")
print(f"compare-db: {len(start.getInsts())} instances and {nets} nets compared, "
      f"{changed} masters changed, {len(swaps)} in the swap list")
if faults:
    print(f"compare-db: FAIL, {len(faults)} differences beyond the swap list")
    sys.exit(1)
print("compare-db: PASS, every location, orientation and wire equal, and masters changed exactly as the swap list says")
