# Deliberate test bug: one cell of the functional patch is moved 60 um from what it drives (openroad -python move_patch_cell.py DB)
import sys

import odb

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# A patch cell far from the die's west edge moves west, still inside the core.
cell = next(inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
            if inst.getName().startswith("eco_") and inst.getLocation()[0] > 80 * micron)
x, y = cell.getLocation()
cell.setLocation(x - 60 * micron, y)
print(f"fault: {cell.getName()} moved from x = {x / micron:.2f} to {x / micron - 60:.2f} um")

odb.write_db(database, path)
