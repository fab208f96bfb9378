# Osoyoos-ME floorplan: SRAMs, keep-outs, pins and taps
import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ.get("BUILD_DIR", "build/flow")
sram = os.environ.get("SRAM", "fakeram7_64x256")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


core = block.getCoreArea()
die = block.getDieArea()

# SRAM corners
# Every SRAM pin is on the west edge of the unflipped macro, read data lowest. Each
# orientation turns the pins toward the centre and the read data toward mid height.
corners = {
    "u_win0_left": ("north", "west", "MY"),
    "u_win1_left": ("south", "west", "R180"),
    "u_win0_right": ("north", "east", "R0"),
    "u_win1_right": ("south", "east", "MX"),
}
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram]
if len(srams) != len(corners):
    sys.exit(f"floorplan: expected {len(corners)} {sram} instances, found {len(srams)}")

channel = um(8.0)
for name, (side, column, orient) in corners.items():
    found = [inst for inst in srams if fnmatch.fnmatch(inst.getName(), f"*{name}*")]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} SRAMs match *{name}*")
    inst = found[0]
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x = core.xMin() if column == "west" else core.xMax() - width
    y = core.yMax() - height if side == "north" else core.yMin()
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")

    # Pin channel
    # A soft blockage keeps global placement out and lets repair and hold buffers in.
    # A partial (max density) blockage would not do, since the legalizer treats it as
    # hard and then finds the taps in it illegal.
    if column == "west":
        box = (x + width, y, x + width + channel, y + height)
    else:
        box = (x - channel, y, x, y + height)
    blockage = odb.dbBlockage_create(block, *box)
    blockage.setSoft()
    print(f"floorplan: {inst.getName()} {orient} at ({x / dbu:.3f}, {y / dbu:.3f})")

# Pins
pin_depth = 0.4
pin_width = 0.024


def place_pin(name, layer, x, y, size):
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary -placed_status"
    )


def check_ports(names):
    missing = [name for name in names if block.findBTerm(name) is None]
    if missing:
        sys.exit(f"floorplan: no port {missing[0]} ({len(missing)} missing)")


# North edge, in the texture cache's order from west to east
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "pin_order.txt")) as order:
    north = [line.strip() for line in order if line.strip()]
check_ports(north)
x0 = core.xMin() / dbu + 1.0
x1 = core.xMax() / dbu - 1.0
step = (x1 - x0) / (len(north) - 1)
top = die.yMax() / dbu
for index, name in enumerate(north):
    place_pin(name, "M5", x0 + index * step, top, (pin_width, pin_depth))

# West edge, between the west SRAMs, clk at mid height
# Inputs of the register port go above the clocks and its outputs below, with a
# wider gap on each side of clk.
west_above = ["rst_n", "csr_req", "csr_we"] + [f"csr_addr[{i}]" for i in range(8)] \
    + [f"csr_wdata[{i}]" for i in range(32)]
west_below = ["cfg_clk", "cfg_rst_n", "csr_ack"] + [f"csr_rdata[{i}]" for i in range(32)]
check_ports(["clk"] + west_above + west_below)
sram_height = srams[0].getMaster().getHeight() / dbu
middle = (core.yMin() + core.yMax()) / 2 / dbu
room = (core.yMax() - core.yMin()) / dbu / 2 - sram_height - 3.0
gap = 1.0
pitch = min(0.48, (room - gap) / max(len(west_above), len(west_below)))
left = die.xMin() / dbu
place_pin("clk", "M4", left, middle, (pin_depth, pin_width))
for index, name in enumerate(west_above):
    place_pin(name, "M4", left, middle + gap + index * pitch, (pin_depth, pin_width))
for index, name in enumerate(west_below):
    place_pin(name, "M4", left, middle - gap - index * pitch, (pin_depth, pin_width))

# South edge, between the south SRAMs
# Chain 7 (cfg_clk) sits at the west end, near the register block. Chains 0 to 6 are
# spread west to east, one pair for each strip of the core, with scan_en in the middle.
sram_width = srams[0].getMaster().getWidth() / dbu
south_x0 = core.xMin() / dbu + sram_width + 10.0
south_x1 = core.xMax() / dbu - sram_width - 10.0
check_ports(["scan_en"] + [f"scan_{kind}[{i}]" for kind in ("in", "out") for i in range(8)])
bottom = die.yMin() / dbu
place_pin("scan_in[7]", "M5", south_x0, bottom, (pin_width, pin_depth))
place_pin("scan_out[7]", "M5", south_x0 + 2.0, bottom, (pin_width, pin_depth))
span_x0 = south_x0 + 6.0
span = south_x1 - span_x0
for chain in range(7):
    centre = span_x0 + (chain + 0.5) * span / 7
    place_pin(f"scan_in[{chain}]", "M5", centre - 1.0, bottom, (pin_width, pin_depth))
    place_pin(f"scan_out[{chain}]", "M5", centre + 1.0, bottom, (pin_width, pin_depth))
place_pin("scan_en", "M5", span_x0 + span / 2 + 4.0, bottom, (pin_width, pin_depth))

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if not any(bpin.getPlacementStatus() != "NONE" for bpin in bterm.getBPins())]
if unplaced:
    sys.exit(f"floorplan: {len(unplaced)} ports without a pin, first {unplaced[0]}")

# Taps
# The row halo is the hard keep-out: 1.08 um at the pin edges, where the soft
# blockage takes over, and 2.16 um at the edges that face mid height.
design.evalTclString(
    f"tapcell -distance 25 -tapcell_master {os.environ['TAP_CELL']} "
    f"-endcap_master {os.environ['TAP_CELL']} -halo_width_x 1.08 -halo_width_y 2.16"
)

design.writeDb(f"{build}/2_floorplan.odb")
