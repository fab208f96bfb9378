# Deliberate test bug: one lane-feeder clone is merged back into its register (openroad -python merge_clone.py DB)
import re
import sys

import odb

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

# The clone keeps its scan input, and every other sink moves to the original's output.
clone = next(inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
             if re.match(r"u_search\.stage1_left\[\d+\]_reg_clone\d+$", inst.getName().replace("\\", "")))
original = block.findInst(re.sub(r"_clone\d+$", "", clone.getName()))
target = original.findITerm("QN").getNet()
moved = 0
for term in list(clone.findITerm("QN").getNet().getITerms()):
    if term.isInputSignal() and term.getMTerm().getName() != "SI":
        term.disconnect()
        term.connect(target)
        moved += 1
print(f"fault: {moved} load pins of {clone.getName()} moved to {original.getName()}")

odb.write_db(database, path)
