#!/usr/bin/env python3
"""Release 1.2's routed database timed at the 1.3 GHz grade's period, and what SLVT buys.

Runs under openroad -python. One session reads the database, its extracted SPEF and the
grade's functional SDC at SS, as sign-off times setup. It writes, into the output folder:
  endpoints.tsv  every failing setup endpoint with its class, slack and start point
  classes.txt    failing endpoints by slack band and by class (pipeline stage or unit)
  paths.txt      the worst path of each class, with the clock paths expanded
  clocks.txt     clock insertion delay and skew
  slvt.txt       the cells of each class's failing paths swapped to SLVT, class after
                 class, with incremental timing: endpoints closed, cells, leakage
The swaps live only in this session; nothing is written back to a database.
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "signoff", "checks"))
from check_stages import STAGES, group  # noqa: E402

BANDS = [(-1e9, -100.0), (-100.0, -50.0), (-50.0, -25.0), (-25.0, -10.0), (-10.0, 0.0)]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=200000,
                        help="most failing endpoints searched")
    return parser.parse_args()


class Session:
    def __init__(self, design):
        self.design = design

    def tcl(self, command):
        self.design.evalTclString(f"set ::m_status [catch {{{command}}} ::m_result]")
        result = self.design.evalTclString("set ::m_result")
        if self.design.evalTclString("set ::m_status") != "0":
            raise RuntimeError(f"{command.split()[0]} failed: {result.strip()[:400]}")
        return result


FAILING = """
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count %d -endpoint_path_count 1 \\
        -slack_max 0 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} { continue }
        lappend cells [get_full_name [$pin instance]]
    }
    lappend lines [join [list [get_property $path slack] \\
        [get_full_name [get_property $path startpoint]] \\
        [get_full_name [get_property $path endpoint]] [join [lsort -unique $cells] ","]] " "]
}
join $lines "\\n"
"""


def failing(session, limit):
    rows = []
    for line in session.tcl(FAILING % limit).splitlines():
        parts = line.split(" ")
        if len(parts) != 4:
            raise RuntimeError(f"unparsed path line: {line[:200]}")
        slack, start, end, cells = parts
        rows.append((float(slack), start, end, [c for c in cells.split(",") if c]))
    if len(rows) >= limit:
        raise RuntimeError(f"{limit} failing endpoints or more; raise --paths")
    return rows


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    return ".".join(parts[:2]) if parts[0] == "u_search" and len(parts) > 1 else parts[0]


def classify(start, end, stage_of_pin, sram_insts, ports):
    start_inst = start.split("/")[0]
    end_inst = end.split("/")[0]
    if start_inst in sram_insts:
        return "SRAM read"
    if end_inst in sram_insts:
        return "SRAM address and data"
    if start in ports:
        return "north inputs" if not start.startswith(("csr_", "scan_")) else f"port {start}"
    if end in ports:
        return "north outputs" if not end.startswith(("csr_", "scan_")) else f"port {end}"
    if end in stage_of_pin:
        number = stage_of_pin[end]
        return f"stage {number} {dict((n, t) for n, t, _ in STAGES)[number]}"
    if end_inst.startswith("u_search.u_sequencer."):
        return "step loop: sequencer"
    return unit_of(end_inst)


def leakage_mw(session):
    report = session.tcl("sta::with_output_to_variable text { report_power -digits 6 }; set text")
    for line in report.splitlines():
        fields = line.split()
        if fields and fields[0] == "Total" and len(fields) >= 5:
            return float(fields[3]) * 1e3
    raise RuntimeError("no Total line in report_power")


def band_row(slacks):
    counts = []
    for low, high in BANDS:
        counts.append(sum(1 for s in slacks if low <= s < high))
    return counts


def band_names():
    names = []
    for low, high in BANDS:
        names.append(f"<{high:.0f}" if low < -1e8 else f"{low:.0f}..{high:.0f}")
    return names


def slvt_twin(session, master, cache):
    if master in cache:
        return cache[master]
    twin = None
    match = VT_SUFFIX.search(master)
    if match and match.group(1) != "SL":
        name = VT_SUFFIX.sub("_ASAP7_75t_SL", master)
        if session.tcl(f"llength [get_lib_cells -quiet */{name}]") != "0":
            twin = name
    cache[master] = twin
    return twin


def main():
    args = options()
    from openroad import Design, Tech

    os.makedirs(args.out, exist_ok=True)
    tech = Tech()
    design = Design(tech)
    session = Session(design)
    session.tcl(f"read_db {args.odb}")
    session.tcl(f"source {ROOT}/eco/leakage_recovery/scenes.tcl")
    session.tcl(f"read_timing func {args.spef} slow")
    block = design.getBlock()

    stage_of_pin = {}
    for number, pins in group(design, block).items():
        for pin in pins:
            stage_of_pin[pin] = number
    insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    sram_insts = {name for name, inst in insts.items() if inst.getMaster().isBlock()}
    ports = {bterm.getName() for bterm in block.getBTerms()}

    rows = failing(session, args.paths)
    classes = {}
    for slack, start, end, cells in rows:
        name = classify(start, end, stage_of_pin, sram_insts, ports)
        classes.setdefault(name, []).append((slack, start, end, cells))

    with open(os.path.join(args.out, "endpoints.tsv"), "w") as out:
        out.write("slack_ps\tclass\tstart\tend\tcells\n")
        for name, members in sorted(classes.items()):
            for slack, start, end, cells in members:
                out.write(f"{slack:.1f}\t{name}\t{start}\t{end}\t{len(cells)}\n")

    worst = session.tcl("sta::format_time [sta::worst_slack_cmd max] 3")
    tns = session.tcl("sta::format_time [sta::total_negative_slack_cmd max] 3")
    order = sorted(classes, key=lambda name: min(s for s, *_ in classes[name]))
    with open(os.path.join(args.out, "classes.txt"), "w") as out:
        out.write(f"database {args.odb}\nparasitics {args.spef}\nSDC {os.environ['SDC_FUNC']}, SS\n")
        out.write(f"worst setup slack {float(worst):.1f} ps, total negative slack {float(tns):.0f} ps, "
                  f"{len(rows)} failing endpoints\n\n")
        header = "".join(f"{b:>10}" for b in band_names())
        out.write(f"{'class':<34}{'worst':>8}{header}{'all':>8}\n")
        for name in order:
            slacks = [s for s, *_ in classes[name]]
            out.write(f"{name:<34}{min(slacks):8.1f}" + "".join(f"{c:10d}" for c in band_row(slacks))
                      + f"{len(slacks):8d}\n")
        slacks = [s for s, *_ in rows]
        out.write(f"{'all':<34}{min(slacks) if slacks else 0:8.1f}"
                  + "".join(f"{c:10d}" for c in band_row(slacks)) + f"{len(slacks):8d}\n")

    # Worst setup slack of the SRAM and north port paths, failing or not
    margins = [
        ("SRAM address and control in", "-to [get_pins -of_objects [get_cells -filter \"ref_name == $::env(SRAM)\" *] -filter \"direction == input\"]"),
        ("SRAM read out", "-from [get_cells -filter \"ref_name == $::env(SRAM)\" *]"),
        ("north inputs (380 ps outside)", "-from [get_ports {fill_* instr_* result_*} -filter \"direction == input\"]"),
        ("north outputs (340 ps outside)", "-to [get_ports {fill_* instr_* result_*} -filter \"direction == output\"]"),
        ("register port (1600 ps outside)", "-through [get_ports csr_*]"),
    ]
    with open(os.path.join(args.out, "margins.txt"), "w") as out:
        out.write(f"{'paths':<34}{'worst slack ps':>15}  end point\n")
        for title, selection in margins:
            found = session.tcl(
                f"set p [lindex [find_timing_paths -path_delay max {selection}] 0]; "
                f"list [get_property $p slack] [get_full_name [get_property $p endpoint]]").split()
            if len(found) != 2:
                raise RuntimeError(f"no path for {title}: {found}")
            out.write(f"{title:<34}{float(found[0]):15.1f}  {found[1]}\n")

    with open(os.path.join(args.out, "paths.txt"), "w") as out:
        for name in order:
            slack, start, end, _ = min(classes[name])
            out.write(f"### {name}\n")
            out.write(session.tcl(
                f"sta::with_output_to_variable text {{ report_checks -path_delay max -through [get_pins {{{end}}}] "
                f"-format full_clock_expanded -fields {{fanout cap slew}} -digits 1 }}; set text"))
            out.write("\n")

    with open(os.path.join(args.out, "clocks.txt"), "w") as out:
        for command in ("report_clock_latency -digits 1", "report_clock_skew -setup -digits 1"):
            out.write(f"### {command}\n")
            out.write(session.tcl(f"sta::with_output_to_variable text {{ {command} }}; set text"))
            out.write("\n")

    # SLVT, class after class, worst class first
    cache = {}
    swapped = set()
    base_leak = leakage_mw(session)
    lines = [f"leakage at SS before: {base_leak:.4f} mW (state-weighted, report_power)",
             f"{'class':<34}{'fail':>6}{'closed':>8}{'left':>6}{'worst after':>12}{'cells':>7}"
             f"{'all cells':>10}{'leak mW':>9}"]
    for name in order:
        members = classes[name]
        fresh = 0
        for _, _, _, cells in members:
            for cell in cells:
                if cell in swapped or cell in sram_insts:
                    continue
                inst = insts.get(cell)
                if inst is None:
                    raise RuntimeError(f"instance {cell} of a path not found")
                twin = slvt_twin(session, inst.getMaster().getName(), cache)
                swapped.add(cell)
                if twin is None:
                    continue
                session.tcl(f"replace_cell {{{inst.getName()}}} [get_lib_cells */{twin}]")
                fresh += 1
        left = []
        for _, _, end, _ in members:
            slack = float(session.tcl(
                f"get_property [lindex [find_timing_paths -to [get_pins {{{end}}}] -path_delay max] 0] slack"))
            if slack < 0:
                left.append(slack)
        leak = leakage_mw(session)
        lines.append(f"{name:<34}{len(members):6d}{len(members) - len(left):8d}{len(left):6d}"
                     f"{(min(left) if left else 0.0):12.1f}{fresh:7d}{len(swapped):10d}{leak - base_leak:9.4f}")
    after = failing(session, args.paths)
    lines.append("")
    lines.append(f"after every class: worst setup slack "
                 f"{float(session.tcl('sta::format_time [sta::worst_slack_cmd max] 3')):.1f} ps, "
                 f"{len(after)} failing endpoints, {len(swapped)} path cells visited, "
                 f"leakage at SS {leakage_mw(session):.4f} mW")
    left_classes = {}
    for slack, start, end, cells in after:
        name = classify(start, end, stage_of_pin, sram_insts, ports)
        left_classes.setdefault(name, []).append(slack)
    for name, slacks in sorted(left_classes.items(), key=lambda item: min(item[1])):
        lines.append(f"  left {name:<34}{min(slacks):8.1f}{len(slacks):6d}")
    with open(os.path.join(args.out, "slvt.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(open(os.path.join(args.out, "classes.txt")).read())
    print(open(os.path.join(args.out, "margins.txt")).read())
    print("\n".join(lines))
    print("measure: done")


if __name__ == "__main__":
    main()
