#!/usr/bin/env python3
"""Placed databases for the self-tests of the database checks, all bad but scan_good.

Every scan case but scan_no_record has a chain record beside its database.

Run under openroad -python with the output folder and the case as arguments.
"""

import os
import sys

from openroad import Design, Tech

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
TECH_LEF = f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
FLOP = "DFFHQNx1_ASAP7_75t_L"


def escaped(name):
    return "\\" + name + " "


# Ports of the top, for the scan case, which is simulated in its place.
TOP_PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1), ("input", "cfg_clk", 1), ("input", "cfg_rst_n", 1),
    ("input", "fill_valid", 1), ("output", "fill_ready", 1), ("input", "fill_ref", 1),
    ("input", "fill_data", 256), ("input", "instr_valid", 1), ("output", "instr_ready", 1),
    ("input", "instr_data", 48), ("output", "result_valid", 1), ("input", "result_ready", 1),
    ("output", "result_data", 48), ("input", "csr_req", 1), ("input", "csr_we", 1),
    ("input", "csr_addr", 8), ("input", "csr_wdata", 32), ("output", "csr_ack", 1),
    ("output", "csr_rdata", 32), ("input", "scan_en", 1), ("input", "scan_in", 8),
    ("output", "scan_out", 8),
]


def netlist(path, top, cells, nets, ports=(("input", "clk", 1),)):
    """cells: (master, name, {pin: net}); every net that is not a port bit is a wire."""
    port_nets = {name if width == 1 else f"{name}[{bit}]"
                 for _, name, width in ports for bit in range(width)}
    with open(path, "w") as out:
        out.write(f"module {top} ({', '.join(name for _, name, _ in ports)});\n")
        for direction, name, width in ports:
            out.write(f"  {direction} {'' if width == 1 else f'[{width - 1}:0] '}{name};\n")
        for net in sorted(nets - port_nets):
            out.write(f"  wire {escaped(net)};\n")
        for master, name, pins in cells:
            connections = ", ".join(f".{pin}({net if net in port_nets else escaped(net)})"
                                    for pin, net in pins.items())
            out.write(f"  {master} {escaped(name)} ({connections});\n")
        out.write("endmodule\n")


def build(folder, top, cells, core, placer, ports=(("input", "clk", 1),), module=None, record=None):
    nets = {net for _, _, pins in cells for net in pins.values()}
    verilog = os.path.join(folder, f"{top}.v")
    module = module or top
    netlist(verilog, module, cells, nets, ports)

    tech = Tech()
    design = Design(tech)
    tcl = design.evalTclString
    tcl(f"read_lef {TECH_LEF}")
    for lef in CELL_LEFS:
        tcl(f"read_lef {lef}")
    tcl(f"read_verilog {verilog}")
    tcl(f"link_design {module}")
    width, height = core
    tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width + 2} {height + 2}}} "
        f"-core_area {{1 1 {width + 1} {height + 1}}}")

    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()
    for index, inst in enumerate(sorted(block.getInsts(), key=lambda inst: inst.getName())):
        x, y = placer(index, inst)
        inst.setLocation(int((1 + x) * micron), int((1 + y) * micron))
        inst.setPlacementStatus("PLACED")
    design.writeDb(os.path.join(folder, f"{top}.odb"))
    if record:
        record(block)


def overfull():
    # A 3 x 3 um core holding 200 LVT inverters is far past any utilization ceiling.
    cells = [("INVx1_ASAP7_75t_L", f"inverter_{i}", {"A": "clk", "Y": f"n{i}"}) for i in range(200)]
    return cells, (3.0, 3.0), lambda index, inst: (0.216 * (index % 13), 0.27 * (index // 13 % 11))


def slvt():
    # A roomy core with 30 of its 40 inverters SLVT.
    cells = [(f"INVx1_ASAP7_75t_{'SL' if i < 30 else 'L'}", f"inverter_{i}",
              {"A": "clk", "Y": f"n{i}"}) for i in range(40)]
    return cells, (20.0, 20.0), lambda index, inst: (0.5 * (index % 30), 1.08 * (index // 30))


def wide():
    # One lane pixel register driving 30 lane inputs directly.
    register = "u_search.u_interp.pixels[0]_reg"
    cells = [(FLOP, register, {"CLK": "clk", "D": "d", "QN": "pixel"}),
             (FLOP, "u_search.stage1_valid_reg", {"CLK": "clk", "D": "pixel", "QN": "d"})]
    cells += [("INVx1_ASAP7_75t_L", f"u_search.g_lane[{i}].load", {"A": "pixel", "Y": f"y{i}"})
              for i in range(30)]
    return cells, (20.0, 20.0), lambda index, inst: (0.5 * (index % 30), 0.54 * (index // 30))


STAGE_REGISTERS = [
    "u_search.u_aligner.span[0]_reg",
    "u_search.u_interp.horizontal[0]_reg",
    "u_search.u_interp.middle[0]_reg",
    "u_search.g_lane[0].u_lane.magnitude[0]_reg",
    "u_search.g_lane[0].u_lane.row_sum[0]_reg",
    "u_search.g_lane[0].u_lane.total0[0]_reg",
    "u_search.u_argmin.first_key[0]_reg",
    "u_search.u_argmin.second_key[0]_reg",
    "u_search.u_argmin.best_sad[0]_reg",
    "u_search.u_merge.parked_sad[0]_reg",
]


def skewed():
    # A ring of the ten stage registers with two buffers between each, except forty
    # before the row sum, so stage 5 is far slower than the rest.
    cells = []
    count = len(STAGE_REGISTERS)
    for stage, register in enumerate(STAGE_REGISTERS):
        source = f"q{(stage - 1) % count}"
        length = 40 if stage == 4 else 2
        for step in range(length):
            cells.append(("BUFx2_ASAP7_75t_L", f"chain_{stage}_{step}",
                          {"A": source, "Y": f"c{stage}_{step}"}))
            source = f"c{stage}_{step}"
        cells.append((FLOP, register, {"CLK": "clk", "D": source, "QN": f"q{stage}"}))
    return cells, (30.0, 30.0), lambda index, inst: (0.6 * (index % 40), 1.08 * (index // 40))


def scan_clock(chain):
    return "cfg_clk" if chain == 7 else "clk"


def scan_register(chain, stage):
    return f"u_chain{chain}.stage_reg[{stage}]"


def scan(broken):
    # Eight chains of three scan flops. In the broken one the middle flop of chain 2 has
    # its SE tied low, so it captures D instead of shifting, which the trace cannot see.
    cells = [("TIELOx1_ASAP7_75t_L", "tie_low", {"L": "low"})]
    for chain in range(8):
        source = f"scan_in[{chain}]"
        for stage in range(3):
            enable = "low" if broken and (chain, stage) == (2, 1) else "scan_en"
            output = f"scan_out[{chain}]" if stage == 2 else f"chain{chain}_{stage}"
            cells.append(("SDFHx1_ASAP7_75t_L", scan_register(chain, stage),
                          {"CLK": scan_clock(chain), "D": "rst_n", "SE": enable, "SI": source,
                           "QN": output}))
            source = output
    return cells, (20.0, 20.0), lambda index, inst: (0.8 * (index % 20), 1.08 * (index // 20))


def write_record(path, block, longer_chain=None):
    """The chain record as the flow writes it, but with longer_chain one register longer.

    Names come from the database, so brackets keep their escapes as in the flow's record.
    """
    names = {inst.getName().replace("\\", ""): inst.getName() for inst in block.getInsts()}
    with open(path, "w") as out:
        out.write("chain clock length polarity first last\n")
        for chain in range(8):
            length = 4 if chain == longer_chain else 3
            polarity = "inverting" if length % 2 else "non-inverting"
            out.write(f"{chain} {scan_clock(chain)} {length} {polarity} "
                      f"{names[scan_register(chain, 0)]} {names[scan_register(chain, 2)]}\n")


# Scan cases: broken netlist, chain lengthened in the record
SCAN_CASES = {"scan_good": (False, None), "scan_broken": (True, None), "scan_long_record": (False, 5),
              "scan_no_record": (False, None)}
CASES = {"util_overfull": overfull, "util_slvt": slvt, "fanout_wide": wide,
         "stages_skewed": skewed}


def main():
    folder, top = sys.argv[1:3]
    os.makedirs(folder, exist_ok=True)
    if top in SCAN_CASES:
        broken, longer = SCAN_CASES[top]
        cells, core, placer = scan(broken)
        path = os.path.join(folder, f"{top}.chains")
        if os.path.exists(path):
            os.remove(path)
        record = None if top == "scan_no_record" else lambda block: write_record(path, block, longer)
        build(folder, top, cells, core, placer, TOP_PORTS, "osoyoos_me", record)
    else:
        cells, core, placer = CASES[top]()
        build(folder, top, cells, core, placer)
    print(f"case {top}: {len(cells)} cells")


main()
