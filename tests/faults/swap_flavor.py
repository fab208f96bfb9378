# Deliberate test bug: logic cells of some flavors become another (openroad -python swap_flavor.py FROM TO DB)
# FROM is a comma-separated list of L, R and SL, and TO one of them.
import sys

import odb

sources, target, path = sys.argv[1].split(","), sys.argv[2], sys.argv[3]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    stem, _, flavor = name.rpartition("_ASAP7_75t_")
    if flavor not in sources or name.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        continue
    twin = database.findMaster(f"{stem}_ASAP7_75t_{target}")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"fault: {swapped} cells swapped from {','.join(sources)} to {target}")

odb.write_db(database, path)
