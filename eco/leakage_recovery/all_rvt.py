# Osoyoos-ME release 1.1 with every swap candidate in RVT, for the leakage of the twins
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

clock_cells = set()
for net in block.getNets():
    if net.getSigType() == "CLOCK":
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                clock_cells.add(iterm.getInst().getName())

swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not name.endswith("_ASAP7_75t_L") or name.startswith(("TAPCELL", "FILLER", "DECAP", "ICG")):
        continue
    if inst.getName() in clock_cells:
        continue
    twin = database.findMaster(name[:-1] + "R")
    if twin is None or not inst.swapMaster(twin):
        sys.exit(f"all-rvt: {inst.getName()} has no RVT twin")
    swapped += 1
print(f"all-rvt: {swapped} cells swapped to RVT")

odb.write_db(database, target)
