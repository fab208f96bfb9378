# Osoyoos-ME picture of the cells that keep a fast flavor, over the routed block
import collections
import os
import subprocess
import sys
import tempfile

from openroad import Design, Tech

database, picture = sys.argv[1:3]
resolution = 0.15
colours = {"LVT": "#ff8c1a", "LVT clock": "#ffe84d", "SLVT": "#ff3df5"}
flavors = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / micron
height = die.yMax() / micron

# Clock tree
clock_cells = set()
for net in block.getNets():
    if net.getSigType() == "CLOCK":
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                clock_cells.add(iterm.getInst().getName())

# Cells by flavor
logic = collections.Counter()
physical = collections.Counter()
clock = collections.Counter()
boxes = collections.defaultdict(list)
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        macros.append(corners)
        continue
    flavor = flavors.get(master.getName().rpartition("_ASAP7_75t_")[2])
    if flavor is None:
        sys.exit(f"flavor: {inst.getName()} is of {master.getName()}, which has no known flavor")
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
        physical[flavor] += 1
        continue
    logic[flavor] += 1
    in_tree = inst.getName() in clock_cells or master.getName().startswith("ICG")
    if in_tree:
        clock[flavor] += 1
    if flavor == "LVT" and in_tree:
        boxes["LVT clock"].append(corners)
    elif flavor != "RVT":
        boxes[flavor].append(corners)
if not sum(logic.values()):
    sys.exit(f"flavor: no standard cell in {database}")

folder = os.path.dirname(os.path.abspath(picture))
with tempfile.TemporaryDirectory(dir=folder, prefix=".flavor_") as scratch:
    # The supply grid would cover everything else, so it is left out.
    background = os.path.join(scratch, "block.png")
    design.evalTclString(f"save_image -area {{0 0 {width} {height}}} -resolution {resolution} "
                         f"-display_option {{Nets/Power false}} -display_option {{Nets/Ground false}} {background}")
    if not os.path.isfile(background):
        sys.exit("flavor: the block's picture was not saved")
    size = subprocess.run(["identify", "-format", "%w %h", background], check=True, capture_output=True, text=True)
    columns, rows = (int(value) for value in size.stdout.split())

    # Overlay, drawn here since the ImageMagick policy forbids reading a draw list from a file
    overlay = bytearray(columns * rows * 4)

    def paint(corners, colour, outline=0):
        left = round(corners[0] / micron / width * columns)
        right = max(round(corners[2] / micron / width * columns), left + 1)
        top = round((height - corners[3] / micron) / height * rows)
        bottom = max(round((height - corners[1] / micron) / height * rows), top + 1)
        pixel = bytes.fromhex(colour[1:]) + b"\xff"
        for y in range(max(top, 0), min(bottom, rows)):
            edge = outline and top + outline <= y < bottom - outline
            spans = ((left, left + outline), (right - outline, right)) if edge else ((left, right),)
            for start, end in spans:
                start, end = max(start, 0), min(end, columns)
                if start < end:
                    overlay[(y * columns + start) * 4:(y * columns + end) * 4] = pixel * (end - start)

    for group, colour in colours.items():
        for corners in boxes[group]:
            paint(corners, colour)
    for corners in macros:
        paint(corners, "#ffffff", outline=3)

    # Dimmed block under the overlay, written in place only when complete
    result = os.path.join(scratch, "flavors.png")
    subprocess.run(["convert", background, "-fill", "black", "-colorize", "80%",
                    "(", "-size", f"{columns}x{rows}", "-depth", "8", "rgba:-", ")", "-composite", result],
                   input=bytes(overlay), check=True)
    os.replace(result, picture)

counts = ", ".join(f"{logic[name]} {name}" + (f" ({clock[name]} clock tree)" if clock[name] else "")
                   for name in ("LVT", "SLVT", "RVT"))
fill = ", ".join(f"{physical[name]} {name}" for name in ("LVT", "SLVT", "RVT") if physical[name])
print(f"flavor: {counts} logic cells on {os.path.basename(picture)}; taps and fill, not drawn: "
      f"{fill or 'none'}; {len(macros)} macros outlined")
