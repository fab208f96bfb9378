# Placed database with a wrong outline, for the floorplan check's self-test
# (openroad -python wrong_outline.py BUILD_DIR OUT_DIR)
import os
import shutil
import sys

import odb

build, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
shutil.copy(os.path.join(build, "2_floorplan.odb"), out)

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "4_place.odb"))
block = db.getChip().getBlock()
die = block.getDieArea()

# One row pitch taller, which the 1.39:1 ratio alone would not catch.
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + 270))
odb.write_db(db, os.path.join(out, "4_place.odb"))
print(f"wrong_outline: {die.dx()} x {die.dy() + 270} dbu written to {out}")
sys.stdout.flush()
os._exit(0)
