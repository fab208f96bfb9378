# Osoyoos-ME floorplan and scan check (openroad -python check_floorplan.py 4_place.odb)
import fnmatch
import os
import re
import sys

import odb

FLOW = os.path.dirname(os.path.abspath(__file__))
SRAM = os.environ.get("SRAM", "fakeram7_64x256")
FIRST_STAGE = "*sync_stage1_reg"
CORNERS = {
    "u_win0_left": ("north", "west", "MY"),
    "u_win1_left": ("south", "west", "R180"),
    "u_win0_right": ("north", "east", "R0"),
    "u_win1_right": ("south", "east", "MX"),
}
WEST_PORTS = ["clk", "rst_n", "cfg_clk", "cfg_rst_n", "csr_*"]
SOUTH_PORTS = ["scan_*"]

results = []


def check(name, ok, detail=""):
    results.append((name, ok))
    print(f"check: {'pass' if ok else 'FAIL'} {name}" + (f" ({detail})" if detail else ""))


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


placed_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/4_place.odb"
block = load(placed_path)
floorplan = load(os.path.join(os.path.dirname(placed_path), "2_floorplan.odb"))
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
tech = block.getDataBase().getTech()


def um(value):
    return value / dbu


# Outline and start utilization
# The outline is frozen at RTL freeze, so it is held exactly, not derived.
width, height = um(die.dx()), um(die.dy())
check("outline 181.764 x 130.68 um, 1.39:1, long edge north",
      die.dx() == round(181.764 * dbu) and die.dy() == round(130.68 * dbu)
      and abs(width / height - 1.39) < 0.005,
      f"{width:.3f} x {height:.3f} um, {width / height:.3f}:1")
area = 0.0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    if not master.getName().startswith("TAPCELL"):
        area += um(master.getWidth()) * um(master.getHeight())
utilization = 100 * area / (um(core.dx()) * um(core.dy()))
check("start utilization 54%", abs(utilization - 54.0) < 1.0, f"{utilization:.1f}%")
with open(os.path.join(FLOW, "floorplan.tcl")) as script:
    text = script.read()
check("floorplan settings 181.764 and 130.68",
      re.search(r"set die_width 181\.764\b", text) is not None
      and re.search(r"set die_height 130\.68\b", text) is not None)

# SRAM corners, orientation and pin tracks
m4 = tech.findLayer("M4")
track_grid = block.findTrackGrid(m4)
track_ys = set(track_grid.getGridY())
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
check("four SRAMs", len(srams) == 4, f"{len(srams)} found")
for name, (side, column, orient) in CORNERS.items():
    found = [inst for inst in srams if fnmatch.fnmatch(inst.getName(), f"*{name}*")]
    if len(found) != 1:
        check(f"{name} placed", False, f"{len(found)} instances match")
        continue
    inst = found[0]
    box = inst.getBBox()
    flush_x = box.xMin() == core.xMin() if column == "west" else box.xMax() == core.xMax()
    flush_y = box.yMax() == core.yMax() if side == "north" else box.yMin() == core.yMin()
    check(f"{name} {orient} flush {side}-{column}",
          inst.getOrient() == orient and flush_x and flush_y and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
          f"{inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) {inst.getPlacementStatus()}")

    # Pins face the centre and sit on M4 tracks.
    off_track = 0
    facing = True
    centre_x = (core.xMin() + core.xMax()) / 2
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getSigType() == "SIGNAL":
            continue
        pin_box = iterm.getBBox()
        if (pin_box.yMin() + pin_box.yMax()) // 2 not in track_ys:
            off_track += 1
        edge = box.xMax() if column == "west" else box.xMin()
        if abs(pin_box.xMin() - edge) > dbu and abs(pin_box.xMax() - edge) > dbu:
            facing = False
    check(f"{name} pins face the centre on M4 tracks", facing and off_track == 0,
          f"{off_track} pins off track")

    # Read data toward mid height
    reads = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith("rd_out")]
    mean_read = sum((b.yMin() + b.yMax()) / 2 for b in reads) / len(reads)
    toward = mean_read < (box.yMin() + box.yMax()) / 2 if side == "north" else mean_read > (box.yMin() + box.yMax()) / 2
    check(f"{name} read data toward mid height", toward)

    # Partial blockage channel at the pin edge
    channel = False
    for blockage in block.getBlockages():
        area_box = blockage.getBBox()
        limited = blockage.isSoft() or 0 < blockage.getMaxDensity() < 100
        if not limited or area_box.yMin() > box.yMin() or area_box.yMax() < box.yMax():
            continue
        if column == "west" and area_box.xMin() == box.xMax() and 6.0 <= um(area_box.getDX()) <= 10.0:
            channel = True
        if column == "east" and area_box.xMax() == box.xMin() and 6.0 <= um(area_box.getDX()) <= 10.0:
            channel = True
    check(f"{name} pin channel of 6 to 10 um, soft or partly blocked", channel)

    # Hard keep-out: no row within 1 um of the macro
    keep = 1.0 * dbu
    rows = sum(1 for row in block.getRows()
               if row.getBBox().xMin() < box.xMax() + keep and row.getBBox().xMax() > box.xMin() - keep
               and row.getBBox().yMin() < box.yMax() + keep and row.getBBox().yMax() > box.yMin() - keep)
    check(f"{name} hard keep-out of 1 um", rows == 0, f"{rows} rows")

# Pin sides
with open(os.path.join(FLOW, "pin_order.txt")) as order:
    north = [line.strip() for line in order if line.strip()]


def pin_centre(bterm):
    boxes = [bpin.getBBox() for bpin in bterm.getBPins()]
    if not boxes:
        return None
    return (boxes[0].xMin() + boxes[0].xMax()) / 2, (boxes[0].yMin() + boxes[0].yMax()) / 2


def side_of(bterm):
    centre = pin_centre(bterm)
    if centre is None:
        return None
    x, y = centre
    distances = {"west": x - die.xMin(), "east": die.xMax() - x,
                 "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
wrong = [name for name in north if name not in bterms or side_of(bterms[name]) != "north"]
xs = [pin_centre(bterms[name])[0] for name in north if name not in wrong]
check("north pins in the texture cache's order", not wrong and xs == sorted(xs) and len(set(xs)) == len(xs),
      f"{len(wrong)} misplaced" if wrong else "")
for pattern, side in [(p, "west") for p in WEST_PORTS] + [(p, "south") for p in SOUTH_PORTS]:
    names = [name for name in bterms if fnmatch.fnmatch(name, pattern)]
    misplaced = [name for name in names if side_of(bterms[name]) != side]
    check(f"{pattern} on the {side} edge", names and not misplaced, f"{len(misplaced)} of {len(names)} misplaced")
clock_y = pin_centre(bterms["clk"])[1] if "clk" in bterms else None
middle = (core.yMin() + core.yMax()) / 2
check("clk at mid height", clock_y is not None and abs(clock_y - middle) <= dbu,
      f"{um(clock_y):.2f} um, middle {um(middle):.2f} um" if clock_y is not None else "no clk")

# Routing layers
# Signals stay on M1 to M7, and M7 holds no supply strap, only via landings.
top = tech.findLayer("M7").getRoutingLevel()
high_signal = [pin for name, bterm in bterms.items() if bterm.getSigType() not in ("POWER", "GROUND")
               for bpin in bterm.getBPins()
               for pin in bpin.getBoxes() if pin.getTechLayer().getRoutingLevel() > top]
check("signal pins on M1 to M7", not high_signal)
strap_layers = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                strap_layers.setdefault(box.getTechLayer().getName(), 0)
                strap_layers[box.getTechLayer().getName()] += 1
check("power straps on M8 and M9", strap_layers.get("M8", 0) > 0 and strap_layers.get("M9", 0) > 0,
      ", ".join(f"{layer} {count}" for layer, count in sorted(strap_layers.items())))
check("no supply strap on M7", strap_layers.get("M7", 0) == 0)
with open(os.path.join(FLOW, "views.tcl")) as views:
    layers = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", views.read())
check("signal routing layers end at M7", layers is not None and int(layers.group(1)[1]) >= 1
      and layers.group(2) == "M7")

# Scan chains
flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
check("every flop a scan flop", not plain and flops, f"{len(plain)} plain, {len(flops)} scan")


def clock_root(net):
    # Back through gates and buffers to the port
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        gate = inst.getMaster().getName().startswith("ICG")
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                  and (not gate or iterm.getMTerm().getName() == "CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


off_enable = [name for name, inst in flops.items() if clock_root(inst.findITerm("SE").getNet()) != "scan_en"]
check("SE of every flop on scan_en", not off_enable, f"{len(off_enable)} elsewhere")

def port_source(bterm):
    # Back through the port buffers to the net that the chain's last flop drives
    net = bterm.getNet() if bterm is not None else None
    for _ in range(8):
        if net is None:
            return None
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("BUF"):
            return net
        net = drivers[0].findITerm("A").getNet()
    return None


seen = set()
lengths = []
for chain in range(8):
    scan_in = bterms.get(f"scan_in[{chain}]")
    scan_out = port_source(bterms.get(f"scan_out[{chain}]"))
    net = scan_in.getNet() if scan_in else None
    members = []
    ok = True
    while net is not None:
        if scan_out is not None and scan_out == net and members:
            break
        nexts = [iterm.getInst() for iterm in net.getITerms()
                 if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in flops]
        if len(nexts) != 1 or nexts[0].getName() in seen:
            ok = False
            break
        inst = nexts[0]
        seen.add(inst.getName())
        members.append(inst)
        net = inst.findITerm("QN").getNet()
    ok = ok and net is not None and members and scan_out == net
    clock = "cfg_clk" if chain == 7 else "clk"
    roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in members}
    last_ok = members and not fnmatch.fnmatch(members[-1].getName(), FIRST_STAGE)
    check(f"chain {chain} on {clock}", ok and roots == {clock} and last_ok,
          f"{len(members)} registers, clocks {sorted(str(r) for r in roots)}, "
          f"ends on {members[-1].getName() if members else '-'}")
    if chain < 7:
        lengths.append(len(members))
check("every scan flop in exactly one chain", len(seen) == len(flops), f"{len(seen)} of {len(flops)}")
check("clk chains balanced", lengths and max(lengths) - min(lengths) <= 1, f"lengths {lengths}")

failed = sum(1 for _, ok in results if not ok)
print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
# Leave without tearing down the SWIG objects, which only prints leak notices.
sys.stdout.flush()
os._exit(1 if failed else 0)
