# Osoyoos-ME scan chains, stitched by location
import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ.get("BUILD_DIR", "build/flow")
first_stage = os.environ.get("SYNC_FIRST_STAGE", "*sync_stage1_reg")
clock_chains = 7
band = 1.35

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_3_clone.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def clock_root(net):
    # Follow the clock net back through gates and buffers to its port.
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
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else None
        inputs = [iterm for iterm in inst.getITerms()
                  if iterm.isInputSignal() and (pin is None or iterm.getMTerm().getName() == pin)]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def serpentine(insts, upward):
    rows = {}
    for inst in insts:
        rows.setdefault(int(centre(inst)[1] // band), []).append(inst)
    order = []
    for index, key in enumerate(sorted(rows, reverse=not upward)):
        order += sorted(rows[key], key=lambda inst: centre(inst)[0], reverse=index % 2 == 1)
    return order


def u_turn(insts):
    by_x = sorted(insts, key=lambda inst: centre(inst)[0])
    half = len(by_x) // 2
    return serpentine(by_x[:half], True) + serpentine(by_x[half:], False)


# Registers by clock
domains = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        root = clock_root(inst.findITerm("CLK").getNet())
        domains.setdefault(root, []).append(inst)
unknown = {root: len(insts) for root, insts in domains.items() if root not in ("clk", "cfg_clk")}
if unknown:
    sys.exit(f"scan: registers on unknown clocks {unknown}")

# Chain order
# Chains 0 to 6 take the clk registers in seven strips of equal count from west to
# east, chain 7 the cfg_clk registers. Each chain runs north through the west half of
# its strip and back south through the east half, so both ends lie near the south pins.
clk_flops = sorted(domains["clk"], key=lambda inst: centre(inst)[0])
chains = []
for index in range(clock_chains):
    strip = clk_flops[index * len(clk_flops) // clock_chains:(index + 1) * len(clk_flops) // clock_chains]
    chains.append(u_turn(strip))
chains.append(u_turn(domains["cfg_clk"]))

# A chain that would end on a synchronizer's first stage ends on another register.
for chain in chains:
    if fnmatch.fnmatch(chain[-1].getName(), first_stage):
        for index in range(len(chain) - 2, -1, -1):
            if not fnmatch.fnmatch(chain[index].getName(), first_stage):
                chain.append(chain.pop(index))
                break
    if fnmatch.fnmatch(chain[-1].getName(), first_stage):
        sys.exit("scan: every register of a chain is a synchronizer's first stage")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    return bterm


def output_net(inst):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_scan_qn")
        iterm.connect(net)
    return iterm.getNet()


def remove_constant_driver(net):
    # Walk back from a net that lost its last load through buffers to the tie cell.
    while net is not None:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads or net.getBTerms():
            return
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        odb.dbNet.destroy(net)
        net = None
        for inst in drivers:
            name = inst.getMaster().getName()
            if name.startswith("BUF"):
                net = inst.findITerm("A").getNet()
                odb.dbInst.destroy(inst)
            elif name.startswith("TIE"):
                odb.dbInst.destroy(inst)


port_buffer = block.getDataBase().findMaster("BUFx4_ASAP7_75t_L")
if port_buffer is None:
    sys.exit("scan: no BUFx4_ASAP7_75t_L master")

# Stitching
records = []
for number, chain in enumerate(chains):
    scan_in = port_net(f"scan_in[{number}]")
    if scan_in.getNet() is None:
        net = odb.dbNet.create(block, f"scan_in[{number}]")
        scan_in.connect(net)
    previous = scan_in.getNet()
    for inst in chain:
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst)

    # scan_out is tied low in the RTL, behind the port buffer that placement gave it.
    # The tie and that buffer go once nothing else uses them.
    scan_out = port_net(f"scan_out[{number}]")
    old = scan_out.getNet()
    if old is not None:
        scan_out.disconnect()
        remove_constant_driver(old)

    # The chain's last flop drives the pin through a port buffer of its own.
    buffer = odb.dbInst.create(block, port_buffer, f"scan_out_port_buffer{number}")
    buffer.findITerm("A").connect(previous)
    buffered = odb.dbNet.create(block, f"scan_out_buffered{number}")
    buffer.findITerm("Y").connect(buffered)
    scan_out.connect(buffered)
    buffer.setLocation(*chain[-1].getLocation())
    buffer.setPlacementStatus("PLACED")

    polarity = "inverting" if len(chain) % 2 else "non-inverting"
    records.append((number, "cfg_clk" if number == clock_chains else "clk",
                    len(chain), polarity, chain[0].getName(), chain[-1].getName()))

with open(f"{build}/4_place.chains", "w") as out:
    out.write("chain clock length polarity first last\n")
    for record in records:
        out.write(" ".join(str(field) for field in record) + "\n")
for record in records:
    print("scan: chain {} on {}, {} registers, {}, {} to {}".format(*record))

design.writeDb(f"{build}/4_place.odb")
