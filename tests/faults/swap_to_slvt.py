# Deliberate test bug: every LVT logic cell becomes SLVT (openroad -python swap_to_slvt.py DB)
import sys

import odb

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not name.endswith("_ASAP7_75t_L") or name.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        continue
    twin = database.findMaster(name[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"fault: {swapped} cells swapped to SLVT")

odb.write_db(database, path)
