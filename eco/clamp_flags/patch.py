# Osoyoos-ME functional ECO: the new netlist's changed cones, copied into the routed base
#
# No tool computes a functional patch, so we find it by comparing the two synthesized
# netlists point by point (register inputs, macro and clock-gate inputs, outputs), with
# registers and ports as cut points. A point whose function differs over random inputs
# is changed, and its fan-in cone is copied from the new netlist into the base database,
# up to the cut points or to a base net that computes the same function. The new cells
# are placed next to what they connect to with every base cell locked, and the new
# registers join the nearest scan chain link and a nearby clk leaf. The equivalence
# proof of the final layout is sign-off's.
import hashlib
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

eco_dir = os.environ["ECO_DIR"]
base_db = os.environ["ECO_BASE_DB"]
base_chains = os.environ["ECO_BASE_CHAINS"]
netlists = {"base": os.environ["ECO_BASE_NETLIST"], "new": os.environ["ECO_NEW_NETLIST"]}
top = os.environ["TOP"]
libraries = os.environ["SYNTH_LIBS"].split() + [os.environ["SYNTH_DFF_LIB"]]
scan_cell = os.environ.get("ECO_SCAN_CELL", "SDFHx1_ASAP7_75t_L")
prefix = "eco_"
words = 64
width = 64 * words
mask = (1 << width) - 1

report = {"points": {}, "cones": {}, "added": [], "removed": [], "connections": []}


def fail(message):
    sys.exit(f"patch: {message}")


# Liberty pin directions and functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["state"] = True
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    cell["outputs"][pin] = compile(expression, f"{pin}", "eval")
    return cells


liberty = read_liberty(libraries)


def random_word(name):
    # The same leaf gets the same value in both netlists.
    digest = hashlib.shake_256(name.encode()).digest(width // 8)
    return int.from_bytes(digest, "little")


# Netlist as written by yosys write_json
class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.net_names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if not isinstance(bit, str):
                    self.net_names.setdefault(bit, []).append(label)
        self.ports = module["ports"]
        self.driver = {}
        self.port_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bits[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, None)
        for name, cell in self.cells.items():
            kind = self.kind(cell)
            for pin, bits in cell["connections"].items():
                if pin in self.outputs(cell):
                    for bit in bits:
                        self.driver[bit] = (kind, name, pin)

        # Registers that synthesis left without a name of their own are known by the
        # leaves of their input cone instead, which both netlists share.
        self.alias = {}
        for name, cell in self.cells.items():
            if self.kind(cell) == "register" and name.startswith(("_", "$")):
                leaves = set()
                for bit in cell["connections"]["D"]:
                    leaves |= self.cone_leaves(bit)
                key = "unnamed_" + hashlib.sha256(" ".join(sorted(leaves)).encode()).hexdigest()[:12]
                if key in self.alias.values():
                    fail(f"two unnamed registers of {path} have the same input cone")
                self.alias[name] = key
        self.actual = {key: name for name, key in self.alias.items()}

    def cone_leaves(self, bit):
        leaves = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if isinstance(bit, str):
                leaves.add(bit)
                continue
            kind, name, pin = self.driver.get(bit, (None, None, None))
            if kind == "logic":
                cell = self.cells[name]
                for input_pin in self.inputs(cell):
                    stack.extend(cell["connections"][input_pin])
            elif kind == "register" and name.startswith(("_", "$")):
                leaves.add("register:unnamed")
            elif kind is not None:
                leaves.add(f"{kind}:{name}/{pin}")
        return leaves

    def info(self, cell):
        if cell["type"] not in liberty:
            return None
        return liberty[cell["type"]]

    def kind(self, cell):
        info = self.info(cell)
        if info is None:
            return "macro"
        if info["state"]:
            return "register"
        return "logic"

    def outputs(self, cell):
        info = self.info(cell)
        if info is None:
            return [pin for pin in cell["connections"] if pin.startswith(("rd_out", "Q", "GCLK"))]
        return list(info["outputs"])

    def inputs(self, cell):
        return [pin for pin in cell["connections"] if pin not in self.outputs(cell)]

    def leaf_name(self, bit):
        kind, name, pin = self.driver.get(bit, ("undriven", None, None))
        if kind == "port":
            return f"port:{name}"
        if kind == "register":
            return f"register:{self.alias.get(name, name)}/{pin}"
        if kind == "macro":
            index = self.cells[name]["connections"][pin].index(bit)
            return f"macro:{name}/{pin}[{index}]"
        return None

    def simulate(self):
        values = {"0": 0, "1": mask, "x": 0, "z": 0}
        pending = []
        for bit, (kind, name, pin) in self.driver.items():
            if kind != "logic":
                values[bit] = random_word(self.leaf_name(bit))
        for name, cell in self.cells.items():
            if self.kind(cell) == "logic":
                pending.append(name)
        order = self.topological(pending)
        for name in order:
            cell = self.cells[name]
            inputs = {pin: values.get(bits[0], 0) for pin, bits in cell["connections"].items()
                      if pin in self.inputs(cell)}
            for pin, function in self.info(cell)["outputs"].items():
                if pin in cell["connections"]:
                    values[cell["connections"][pin][0]] = eval(function, {}, inputs) & mask
        return values

    def topological(self, names):
        order = []
        state = {}
        for start in names:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    fail(f"combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                cell = self.cells[name]
                for pin in self.inputs(cell):
                    for bit in cell["connections"][pin]:
                        kind, driver, _ = self.driver.get(bit, (None, None, None))
                        if kind == "logic" and state.get(driver) != 2:
                            stack.append((driver, False))
        return order

    def points(self):
        points = {}
        for label, (direction, bit) in self.port_bits.items():
            if direction == "output":
                points[f"port:{label}"] = bit
        for name, cell in self.cells.items():
            if self.kind(cell) == "logic":
                continue
            for pin in self.inputs(cell):
                if pin == "CLK" or pin.endswith("clk"):
                    continue
                bits = cell["connections"][pin]
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    points[f"{self.kind(cell)}:{self.alias.get(name, name)}/{label}"] = bit
        return points

    def cone(self, root, reuse):
        # Logic cells behind a point, up to registers, ports and any net for which
        # reuse() gives a base net of the same function.
        cells = set()
        stack = [root]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            kind, name, _ = self.driver.get(bit, (None, None, None))
            if kind == "logic" and bit != root and reuse(bit):
                continue
            if kind == "logic" and name not in cells:
                cells.add(name)
                cell = self.cells[name]
                for pin in self.inputs(cell):
                    stack.extend(cell["connections"][pin])
        return cells


# Changed points
base = Netlist(netlists["base"])
new = Netlist(netlists["new"])
base_values = base.simulate()
new_values = new.simulate()
base_points = base.points()
new_points = new.points()

removed_points = sorted(set(base_points) - set(new_points))
if removed_points:
    fail(f"points of the base are gone from the new netlist: {', '.join(removed_points[:10])}")

changed = []
for point, bit in sorted(new_points.items()):
    if point not in base_points:
        changed.append((point, "new"))
    elif new_values.get(bit, 0) != base_values.get(base_points[point], 0):
        changed.append((point, "function differs"))
for point, reason in changed:
    report["points"][point] = reason
print(f"patch: {len(new_points)} points compared over {width} random inputs, {len(changed)} changed")
for point, reason in changed:
    print(f"  {point}: {reason}")
if not changed:
    fail("no point differs, so there is nothing to patch")
for point, _ in changed:
    if not (point.startswith("port:") or (point.startswith("register:") and point.endswith("/D"))):
        fail(f"{point} changed, and the patch copies only register and output cones")

# Base database
tech = Tech()
design = Design(tech)
design.readDb(base_db)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
tcl = design.evalTclString

tcl("source flow/corners.tcl")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def find_inst(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        inst = block.findInst(name)
    return inst


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def net_state(net):
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pins.append((inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName(),
                     tuple(inst.getLocation()), inst.getOrient()))
    pins += [(bterm.getName(),) for bterm in net.getBTerms()]
    return sorted(pins)


nets_before = {net.getName(): net_state(net) for net in block.getNets() if not net.isSpecial()}
cells_before = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()))
                for inst in block.getInsts()}
fill_before = {name for name, inst in ((inst.getName(), inst) for inst in block.getInsts())
               if inst.getMaster().getType() == "CORE_SPACER"}

# Edits start here, so that the incremental global route sees every net they touch.
tcl("global_route -start_incremental")


def port_logic_net(label):
    # An input port's logic hangs behind its port buffer.
    bterm = block.findBTerm(label)
    if bterm is None:
        fail(f"no port {label} in the base")
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        output = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()]
        return output[0].getNet()
    return net


def leaf_net(bit):
    leaf = new.leaf_name(bit)
    if leaf is None:
        fail(f"bit {bit} of the new netlist has no driver that the patch can map")
    kind, _, rest = leaf.partition(":")
    if kind == "port":
        return port_logic_net(rest)
    instance, _, pin = rest.rpartition("/")
    instance = base.actual.get(instance, instance)
    inst = find_inst(instance)
    if inst is None:
        fail(f"{instance} is not in the base")
    pin = re.sub(r"\[(\d+)\]$", r"[\1]", pin)
    iterm = inst.findITerm(pin) or inst.findITerm(escaped(pin))
    if iterm is None or iterm.getNet() is None:
        fail(f"{instance}/{pin} is not connected in the base")
    return iterm.getNet()


# Base nets for reuse
# A net of the new netlist whose value over every random input equals that of a base
# logic net is taken from the base instead of being copied. Sign-off's equivalence check
# proves the result.
base_by_value = {}
for bit, (kind, name, pin) in base.driver.items():
    if kind != "logic":
        continue
    value = base_values.get(bit, 0)
    if value in (0, mask):
        continue
    for label in sorted(base.net_names.get(bit, [])):
        net = block.findNet(escaped(label)) or block.findNet(label)
        if net is not None:
            base_by_value.setdefault(value, net)
            break
reused = {}


def reuse(bit):
    net = base_by_value.get(new_values.get(bit, 0))
    if net is not None:
        reused[bit] = net
        return True
    return False


# Cones
cone_cells = set()
roots = {}
new_registers = []
for point, reason in changed:
    bit = new_points[point]
    cone = new.cone(bit, reuse)
    cone_cells |= cone
    roots[point] = bit
    report["cones"][point] = len(cone)
    if reason == "new":
        register = point.split(":", 1)[1].rsplit("/", 1)[0]
        if register in new.actual:
            fail(f"a new register has no name of its own ({register})")
        new_registers.append(register)
new_registers = sorted(set(new_registers))
for name in new_registers:
    if new.cells[name]["type"] not in ("DFFHQNx1_ASAP7_75t_L", "DFFHQNx2_ASAP7_75t_L", "DFFHQNx3_ASAP7_75t_L"):
        fail(f"new register {name} is a {new.cells[name]['type']}, which has no scan twin here")
print(f"patch: {len(cone_cells)} cells in the cones, {len(new_registers)} new registers, "
      f"{len(reused)} base nets reused")
report["reused"] = sorted({net.getName() for net in reused.values()})

# New cells
created = {}
scan_master = db.findMaster(scan_cell)
for name in new_registers:
    inst = odb.dbInst_create(block, scan_master, escaped(name))
    created[name] = inst
for name in sorted(cone_cells):
    cell = new.cells[name]
    master = db.findMaster(cell["type"])
    if master is None:
        fail(f"no master {cell['type']}")
    inst = odb.dbInst_create(block, master, prefix + name.strip("_"))
    created[name] = inst
report["added"] = sorted(inst.getName() for inst in created.values())

# Nets of the cones
driven = {}
for name in list(cone_cells) + new_registers:
    cell = new.cells[name]
    for pin in new.outputs(cell):
        if pin in cell["connections"]:
            driven[cell["connections"][pin][0]] = (name, pin)
new_nets = {}


def net_for(bit):
    if bit in ("0", "1"):
        fail("a cone reaches a constant, and the patch adds no tie cells")
    if bit in reused:
        return reused[bit]
    if bit in driven:
        if bit not in new_nets:
            net = odb.dbNet_create(block, f"{prefix}net_{bit}")
            new_nets[bit] = net
        return new_nets[bit]
    return leaf_net(bit)


for name, inst in created.items():
    cell = new.cells[name]
    for pin, bits in cell["connections"].items():
        if pin == "CLK":
            continue
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{inst.getName()} has no pin {pin}")
        iterm.connect(net_for(bits[0]))

# Point hookups
old_nets = []
hooked = []
for point, reason in changed:
    bit = roots[point]
    kind, target = point.split(":", 1)
    if kind == "register":
        instance = base.actual.get(target.rsplit("/", 1)[0], target.rsplit("/", 1)[0])
        if reason == "new":
            continue
        sinks = [find_inst(instance)] + [inst for inst in block.getInsts()
                                         if inst.getName().startswith(escaped(instance) + "_clone")]
        if sinks[0] is None:
            fail(f"{instance} is not in the base")
        for inst in sinks:
            iterm = inst.findITerm("D")
            old_nets.append(iterm.getNet())
            iterm.disconnect()
            iterm.connect(net_for(bit))
            hooked.append(f"{inst.getName()}/D")
    else:
        bterm = block.findBTerm(target)
        net = bterm.getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            fail(f"output {target} has no port buffer in the base")
        iterm = drivers[0].getInst().findITerm("A")
        old_nets.append(iterm.getNet())
        iterm.disconnect()
        iterm.connect(net_for(bit))
        hooked.append(f"{drivers[0].getInst().getName()}/A for {target}")
report["connections"] = hooked

# Dead logic
# A base cell none of whose outputs is read any more is removed, back through its cone.
removed = []
work = [net for net in old_nets if net is not None]
while work:
    net = work.pop()
    if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    for inst in drivers:
        master = inst.getMaster()
        if master.isBlock() or master.isSequential() or inst.getName() in [i.getName() for i in created.values()]:
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if any(other.getBTerms() or any(i.isInputSignal() for i in other.getITerms()) for other in outputs):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() and not iterm.getNet().isSpecial()]
        removed.append(inst.getName())
        odb.dbInst_destroy(inst)
        work.extend(inputs)
    if not net.getITerms() and not net.getBTerms():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        odb.dbNet_destroy(net)
report["removed"] = sorted(removed)
print(f"patch: {len(created)} cells added, {len(removed)} base cells removed as dead")

# Placement targets
# Each new cell goes to the mean of what it connects to, the base pins fixed and the new
# cells relaxed toward each other, clock and scan nets aside.
position = {}
fixed = {}
for name, inst in created.items():
    anchors = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        for other in net.getITerms():
            owner = other.getInst()
            if owner.getName() not in cells_before:
                continue
            if net.getITermCount() > 40:
                continue
            anchors.append(centre(owner))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            anchors.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    fixed[inst.getName()] = anchors
for name, inst in created.items():
    anchors = fixed[inst.getName()]
    if anchors:
        position[inst.getName()] = (sum(a[0] for a in anchors) / len(anchors),
                                    sum(a[1] for a in anchors) / len(anchors))
if not position:
    fail("no new cell connects to the base")
mean = (sum(p[0] for p in position.values()) / len(position), sum(p[1] for p in position.values()) / len(position))
for inst in created.values():
    position.setdefault(inst.getName(), mean)
by_name = {inst.getName(): inst for inst in created.values()}
for _ in range(30):
    updated = {}
    for name, inst in by_name.items():
        points = list(fixed[name])
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            points += [position[other.getInst().getName()] for other in net.getITerms()
                       if other.getInst().getName() in position and other.getInst() is not inst]
        if points:
            updated[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    position.update(updated)

# Room for the new cells
# Fill is taken out in a small box around each target, so that the locked base leaves
# sites free there, and the rest of the fill stays as it was.
site_height = block.getRows()[0].getSite().getHeight()
freed = 0
fill = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
for name, (x, y) in position.items():
    inst = by_name[name]
    half_width = inst.getMaster().getWidth() + dbu
    box = (x - half_width, y - 1.5 * site_height, x + half_width, y + 1.5 * site_height)
    for other in fill:
        if other.getName() not in fill_before:
            continue
        bounds = other.getBBox()
        if bounds.xMax() > box[0] and bounds.xMin() < box[2] and bounds.yMax() > box[1] and bounds.yMin() < box[3]:
            fill_before.discard(other.getName())
            odb.dbInst_destroy(other)
            freed += 1
print(f"patch: {freed} fill cells taken out around the targets")

statuses = {}
for inst in block.getInsts():
    if inst.getName() in by_name:
        x, y = position[inst.getName()]
        inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - site_height / 2))
        inst.setPlacementStatus("PLACED")
        tcl(f"dpl::set_padding_inst [[ord::get_db_block] findInst {{{inst.getName()}}}] 1 1")
    else:
        statuses[inst.getName()] = inst.getPlacementStatus()
        if inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in statuses:
        inst.setPlacementStatus(statuses[inst.getName()])
moved_base = [name for name, (master, location) in cells_before.items()
              if block.findInst(name) is not None and tuple(block.findInst(name).getLocation()) != location]
if moved_base:
    fail(f"legalization moved base cells: {', '.join(moved_base[:10])}")
for name, inst in by_name.items():
    x, y = centre(inst)
    tx, ty = position[name]
    report.setdefault("placed", {})[name] = round((abs(x - tx) + abs(y - ty)) / dbu, 2)


# Clocks of the new registers
def clock_port(net):
    # The clock port above a leaf net, or None behind a gate or anything else.
    for _ in range(40):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return None
        net = inst.findITerm("A").getNet()
    return None


register_sinks = []
for inst in block.getInsts():
    if inst.getName() in by_name or not inst.getMaster().isSequential():
        continue
    clock = inst.findITerm("CLK")
    if clock is not None and clock.getNet() is not None:
        register_sinks.append(inst)
leaf_root = {}
clock_leaves = {}
for name in new_registers:
    inst = created[name]
    here = centre(inst)
    for other in sorted(register_sinks, key=lambda o: abs(centre(o)[0] - here[0]) + abs(centre(o)[1] - here[1])):
        net = other.findITerm("CLK").getNet()
        if net.getName() not in leaf_root:
            leaf_root[net.getName()] = clock_port(net)
        if leaf_root[net.getName()] == "clk":
            inst.findITerm("CLK").connect(net)
            clock_leaves[inst.getName()] = net.getName()
            break
    else:
        fail(f"no ungated clk leaf found for {inst.getName()}")
report["clock_leaves"] = clock_leaves


# Scan chains of the base, from the placement record
def next_in_chain(inst):
    # The register whose scan input this one's output reaches, through buffers and
    # inverters, with the number of inverters on the way.
    frontier = [(inst.findITerm("QN").getNet(), 0)]
    found = []
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            other = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append((other, inversions))
            elif other.getMaster().getName().startswith(("BUF", "HB", "INV")):
                output = [o for o in other.getITerms() if o.isOutputSignal()][0]
                frontier.append((output.getNet(), inversions + other.getMaster().getName().startswith("INV")))
    if len(found) > 1:
        fail(f"{inst.getName()} reaches {len(found)} scan inputs")
    return found[0] if found else (None, 0)


with open(base_chains) as text:
    header, *rows = [line.split() for line in text.read().splitlines() if line.strip()]
chains = []
chain_of = {}
for row in rows:
    record = dict(zip(header, row))
    names = []
    inst = block.findInst(record["first"])
    while inst is not None:
        names.append(inst.getName())
        chain_of[inst.getName()] = len(chains)
        if inst.getName() == record["last"]:
            break
        inst, _ = next_in_chain(inst)
    if not names or names[-1] != record["last"] or len(names) != int(record["length"]):
        fail(f"chain {record['chain']} of the record does not trace in the base")
    record["names"] = names
    chains.append(record)

# Scan
# Each new register goes into the clk chain link whose detour it lengthens least, between
# a chain register and the next, and takes that next register's scan enable. Its output
# inverts, so the chain's polarity turns over.
scan_links = {}
for name in new_registers:
    inst = created[name]
    here = centre(inst)
    best = None
    for record in chains:
        if record["clock"] != "clk":
            continue
        for previous, following in zip(record["names"], record["names"][1:]):
            a = centre(block.findInst(previous))
            b = centre(block.findInst(following))
            detour = math.dist(a, here) + math.dist(here, b) - math.dist(a, b)
            if best is None or detour < best[0]:
                best = (detour, record, previous, following)
    _, record, previous, following = best
    sink = block.findInst(following)
    sink_si = sink.findITerm("SI")
    net = sink_si.getNet()
    sink_si.disconnect()
    inst.findITerm("SI").connect(net)
    sink_si.connect(inst.findITerm("QN").getNet())
    inst.findITerm("SE").connect(sink.findITerm("SE").getNet())
    record["names"].insert(record["names"].index(following), inst.getName())
    record["length"] = str(int(record["length"]) + 1)
    record["polarity"] = "non-inverting" if record["polarity"] == "inverting" else "inverting"
    scan_links[inst.getName()] = [record["chain"], previous, following]
report["scan_links"] = scan_links
with open(f"{eco_dir}/1_patch.chains", "w") as out:
    out.write(" ".join(header) + "\n")
    for record in chains:
        out.write(" ".join(record[column] for column in header) + "\n")

# Supplies, fill and the global route of every changed net
tcl("add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power")
tcl("add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground")
tcl("global_connect")
fill_cells = " ".join(f"{cell}_ASAP7_75t_{vt}" for vt in ("L", "R", "SL")
                      for cell in ("DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1", "FILLER", "FILLERxp5"))
tcl(f"filler_placement {{{fill_cells}}}")
tcl("check_placement -verbose")

rerouted = []
for net in block.getNets():
    if net.isSpecial():
        continue
    if nets_before.get(net.getName()) != net_state(net):
        rerouted.append(net.getName())
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
report["rerouted"] = sorted(rerouted)
tcl(f"global_route -end_incremental -congestion_report_file {eco_dir}/1_patch_congestion.rpt")

cells_after = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation())) for inst in block.getInsts()}
fill_changes = sorted(name for name in set(cells_before) ^ set(cells_after)
                      if name.startswith("FILLER_")) + sorted(
    name for name in set(cells_before) & set(cells_after)
    if name.startswith("FILLER_") and cells_before[name] != cells_after[name])
report["fill_changed"] = fill_changes
print(f"patch: {len(rerouted)} nets to route, {len(fill_changes)} fill cells changed")

design.writeDb(f"{eco_dir}/1_patch.odb")
with open(f"{eco_dir}/1_patch.json", "w") as out:
    json.dump(report, out, indent=1, sort_keys=True)
