# Deliberate test bug: the placed outline is 8.64 um wider than the floorplan's (openroad -python widen_outline.py DB)
import sys

import odb

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

# Die and core grow to the east by 16 placement sites, and nothing is moved.
extra = block.micronsToDbu(8.64)
die = block.getDieArea()
core = block.getCoreArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + extra, die.yMax()))
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + extra, core.yMax()))
print(f"fault: die {block.dbuToMicrons(block.getDieArea().dx()):.3f} x "
      f"{block.dbuToMicrons(block.getDieArea().dy()):.3f} um")

odb.write_db(database, path)
