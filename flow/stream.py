# Osoyoos-ME GDS from the final DEF, with the kit's cell layouts
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["TOP"]
sram = os.environ["SRAM"]

# Layer map and DEF options of the platform
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The .lyt names its LEF relative to the DEF's folder, and a DEF read from anywhere else
# then loses its vias with only a warning. Every LEF is given here by absolute path.
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + [os.environ["SRAM_LEF"]]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (set by klayout -rd)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in the DEF")

# Cell abstracts out, kit layouts in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in os.environ["SC_GDS"].split():
    layout.read(path)

# Only the tree under the top cell is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != sram]
orphans = [cell.name for cell in result.each_cell()
           if cell.name != top_name and cell.parent_cells() == 0]
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
print(f"stream: {result.cells()} cells, {vias} via cells, {len(empty)} empty, {len(orphans)} orphans")
if empty or orphans:
    sys.exit(f"stream: cells without layout {empty[:5]}, orphans {orphans[:5]}")
if vias == 0:
    sys.exit("stream: no via cells, so the LEF vias were not found")

result.write(gds_file)  # noqa: F821 (set by klayout -rd)
