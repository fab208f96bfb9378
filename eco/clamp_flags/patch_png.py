# Osoyoos-ME picture of the patch's cells over the routed block
import os
import sys

import odb
from openroad import Design, Tech

base_path, final_path, picture, markers = sys.argv[1:5]
resolution = 0.15

base = odb.dbDatabase.create()
odb.read_db(base, base_path)
base_names = {inst.getName() for inst in base.getChip().getBlock().getInsts()}

tech = Tech()
design = Design(tech)
design.readDb(final_path)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / micron
height = die.yMax() / micron

# The supply grid would cover everything else, so it is left out.
design.evalTclString(f"save_image -area {{0 0 {width} {height}}} -resolution {resolution} "
                     f"-display_option {{Nets/Power false}} -display_option {{Nets/Ground false}} {picture}")

# Rings for ImageMagick, in pixels from the top left
added = 0
with open(markers, "w") as out:
    for inst in block.getInsts():
        if inst.getName() in base_names or inst.getMaster().getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / micron / resolution
        y = (height - (box.yMin() + box.yMax()) / 2 / micron) / resolution
        out.write(f"circle {x:.0f},{y:.0f} {x + 12:.0f},{y:.0f}\n")
        added += 1
print(f"patch: {added} added cells marked on {os.path.basename(picture)}")
