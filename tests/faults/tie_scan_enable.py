# Deliberate test bug: one scan flop gets its SE tied low (openroad -python tie_scan_enable.py DB)
import sys

import odb

path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

# A lane register in the middle of the clk chains captures D instead of shifting.
victim = next(inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
              if inst.getMaster().getName().startswith("SDFH")
              and inst.getName().startswith("u_search.u_argmin.best_sad"))
tie = odb.dbInst.create(block, database.findMaster("TIELOx1_ASAP7_75t_L"), "fault_tie_low")
low = odb.dbNet.create(block, "fault_scan_enable_low")
tie.findITerm("L").connect(low)
victim.findITerm("SE").disconnect()
victim.findITerm("SE").connect(low)
print(f"fault: SE of {victim.getName()} tied low")

odb.write_db(database, path)
