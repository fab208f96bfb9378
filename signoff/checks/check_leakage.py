#!/usr/bin/env python3
"""Leakage of the routed block by cell class and Vt flavor at SS, TT and FF."""

import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, CheckError, finish, guard, need_file, need_tool, run, work_dir  # noqa: E402

NAME = "check-leakage"
CORNERS = ("ss", "tt", "ff")
CLASSES = [
    ("flop", "flops"),
    ("clock", "clock tree"),
    ("hold", "hold buffers"),
    ("logic", "other logic"),
    ("physical", "physical cells"),
]
FLAVORS = ("LVT", "RVT", "SLVT")
HEADER = ["instance", "master", "class", "flavor", "liberty", "activity", "ss_w", "tt_w", "ff_w"]


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--spef", default="", help="extracted parasitics, read at every corner")
    parser.add_argument("--placed", action="store_true",
                        help="a placed database without parasitics, for the self-test in CI")
    parser.add_argument("--max-ss-mw", default="",
                        help="ceiling on the standard cells' leakage at SS, in mW")
    parser.add_argument("--work", default="leakage")
    return parser.parse_args()


def bound(text):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"no usable bound on the leakage at SS ('{text}'), set LEAKAGE_MAX_SS_MW")
    if not math.isfinite(value) or value < 0:
        raise CheckError(f"bound on the leakage at SS is {text}")
    return value


def liberty_lists():
    lists = {}
    for corner, variable in zip(CORNERS, ("LIBS_SLOW", "LIBS_TYPICAL", "LIBS_FAST")):
        files = os.environ.get(variable, "").split()
        if not files:
            raise CheckError(f"{variable} names no Liberty files")
        for path in files:
            need_file(os.path.join(ROOT, path))
        lists[corner] = files
    if len(set(map(len, lists.values()))) != 1:
        raise CheckError("the corners have different numbers of Liberty files: " +
                         ", ".join(f"{corner} {len(files)}" for corner, files in lists.items()))
    return lists


def report_totals(lines):
    """Design leakage and the macros' share at each corner, from report_power."""
    totals = {}
    for corner in CORNERS:
        marker = f"leakage: power report {corner}"
        if lines.count(marker) != 1:
            raise CheckError(f"the power report at {corner.upper()} is missing")
        rows = {}
        for line in lines[lines.index(marker) + 1:]:
            if line.startswith("leakage: "):
                break
            fields = line.split()
            if fields and fields[0] in ("Macro", "Total") and fields[0] not in rows:
                if len(fields) != 6:
                    raise CheckError(f"unparsed power report line at {corner.upper()}: {line}")
                rows[fields[0]] = float(fields[3])
        if set(rows) != {"Macro", "Total"}:
            raise CheckError(f"the power report at {corner.upper()} has no macro or total row")
        totals[corner] = rows
    return totals


def instance_count(lines):
    counts = [re.fullmatch(r"leakage: instances (\d+) of (\d+) in the database", line) for line in lines]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise CheckError("the report did not reach its last line")
    found, total = map(int, counts[0].groups())
    if found != total:
        raise CheckError(f"the timer sees {found} of the database's {total} instances")
    known = re.compile(r"leakage: (power report (ss|tt|ff)|instances \d+ of \d+ in the database)$")
    for line in lines:
        if line.startswith("leakage:") and not known.match(line):
            raise CheckError(f"unparsed report line: {line}")
    return found


def read_instances(path):
    rows = []
    with open(need_file(path)) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{os.path.relpath(path, ROOT)} has no header")
    classes = {key for key, _ in CLASSES} | {"sram"}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, master, group, flavor, liberty, activity = fields[:6]
            figures = [float(value) for value in fields[6:]]
        except ValueError:
            figures = []
        if len(fields) != len(HEADER) or group not in classes or liberty not in ("0", "1") \
                or flavor not in FLAVORS + ("macro",) or activity not in ("propagated", "default") \
                or len(figures) != 3 or not all(math.isfinite(value) and value >= 0 for value in figures):
            raise CheckError(f"unparsed instance line {number}: {line[:200]}")
        rows.append((name, master, group, flavor, liberty == "1", figures, activity))
    return rows


def check_figures(rows, totals):
    missing = [row for row in rows if row[2] != "physical" and (not row[4] or min(row[5]) <= 0)]
    if missing:
        name, master = missing[0][:2]
        raise CheckError(f"{len(missing)} instances have no leakage figure, such as {name} ({master})")

    # The sum must be the timer's own total, or instances were lost or counted twice. The
    # cells on the default activity had none in the report. report_power adds in single
    # precision, which puts its total up to about 0.01% off, so the bound is 0.1%.
    propagated = [row for row in rows if row[6] == "propagated"]
    for index, corner in enumerate(CORNERS):
        for label, selected, expected in (
                ("design", propagated, totals[corner]["Total"]),
                ("macro", [row for row in rows if row[2] == "sram"], totals[corner]["Macro"])):
            summed = sum(row[5][index] for row in selected)
            if not math.isclose(summed, expected, rel_tol=1e-3, abs_tol=1e-12):
                raise CheckError(f"{label} leakage at {corner.upper()} sums to {summed:.6e} W over "
                                 f"the instances, but report_power gives {expected:.6e} W")


def write_instances(path, rows):
    with open(path + ".tmp", "w") as out:
        out.write("instance\tmaster\tclass\tflavor\tss_nW\ttt_nW\tff_nW\n")
        for name, master, group, flavor, _, figures, _ in rows:
            out.write("\t".join([name, master, group, flavor] +
                                [f"{value * 1e9:.6g}" for value in figures]) + "\n")
    os.replace(path + ".tmp", path)


def table_row(label, rows):
    sums = [sum(row[5][index] for row in rows) * 1e3 for index in range(3)]
    return f"{label:<18}" + "".join(f"{value:10.5f}" for value in sums) + f"{len(rows):8d}"


def main():
    args = options()
    openroad = need_tool(os.environ.get("OPENROAD", "openroad"))
    odb = need_file(os.path.join(ROOT, args.odb))
    if args.placed:
        spef = ""
    elif not args.spef:
        raise CheckError("no SPEF given, set LEAKAGE_SPEF to the extracted parasitics")
    else:
        spef = need_file(os.path.join(ROOT, args.spef))
    ceiling = bound(args.max_ss_mw)
    libs = liberty_lists()
    sram_lib = need_file(os.path.join(ROOT, os.environ.get("SRAM_LIB", "")))
    sdc = need_file(os.path.join(ROOT, os.environ.get("SDC_FUNC", "constraints/osoyoos_me_func.sdc")))
    script = need_file(os.path.join(ROOT, "signoff", "checks", "leakage_report.tcl"))

    folder = work_dir(args.work)
    raw = os.path.join(folder, "leakage_raw.tsv")
    table = os.path.join(folder, "leakage.tsv")
    for stale in (raw, table):
        if os.path.exists(stale):
            os.remove(stale)

    # The SDC's SRAM derate follows TIMING_ROLE and leaves leakage alone.
    os.environ.setdefault("TIMING_ROLE", "slow")
    os.environ.update(LEAKAGE_ODB=odb, LEAKAGE_SPEF=spef, LEAKAGE_RAW=raw, SRAM_LIB=sram_lib,
                      SDC_FUNC=sdc, LIBS_SLOW=" ".join(libs["ss"]),
                      LIBS_TYPICAL=" ".join(libs["tt"]), LIBS_FAST=" ".join(libs["ff"]))
    log = os.path.join(folder, "report.log")
    lines = run([openroad, "-no_init", "-no_splash", "-threads", "2", "-exit", script], log, timeout=900)
    errors = [line for line in lines if line.startswith("[ERROR")]
    if errors:
        raise CheckError(f"openroad reported {len(errors)} errors, such as {errors[0]}")

    totals = report_totals(lines)
    count = instance_count(lines)
    rows = read_instances(raw)
    if len(rows) != count:
        raise CheckError(f"{len(rows)} instance lines for {count} instances")
    check_figures(rows, totals)
    write_instances(table, rows)

    standard = [row for row in rows if row[2] != "sram"]
    srams = [row for row in rows if row[2] == "sram"]
    physical = [row for row in rows if row[2] == "physical"]
    warnings = sum(1 for line in lines if line.startswith("[WARNING"))
    print(f"database    {args.odb}")
    print(f"parasitics  {args.spef if spef else 'none, a placed database (leakage needs none)'}")
    print(f"{'leakage, mW':<18}{'SS':>10}{'TT':>10}{'FF':>10}{'cells':>8}")
    for key, label in CLASSES:
        print(table_row(label, [row for row in rows if row[2] == key]))
    print(table_row("standard cells", standard))
    print(table_row("SRAM macros", srams) + "  estimate")
    print(table_row("block", rows))
    print("by flavor, standard cells less physical")
    for flavor in FLAVORS:
        print(table_row(flavor, [row for row in standard if row[3] == flavor and row[2] != "physical"]))
    unreached = [row for row in rows if row[6] == "default"]
    if unreached:
        print(f"default activity: {len(unreached)} cells that only SRAM read data reaches, "
              f"{sum(row[5][0] for row in unreached) * 1e3:.5f} mW at SS")
    clock = [row[1][:3] for row in rows if row[2] == "clock"]
    print(f"clock tree: {clock.count('ICG')} gates, {clock.count('INV')} inverters, "
          f"{len(clock) - clock.count('ICG') - clock.count('INV')} buffers")
    kinds = [re.match(r"TAPCELL|FILLER|DECAP|", row[1]).group() for row in physical]
    views = sum(1 for row in physical if row[4])
    print(f"physical cells: {kinds.count('TAPCELL')} taps, {kinds.count('FILLER')} fill, "
          f"{kinds.count('DECAP')} decaps, {kinds.count('')} others; {views} with a Liberty view, "
          f"the rest without leakage")
    print("SRAM macros: the typical view at every corner, so their figures are estimates")
    print(f"per instance: {os.path.relpath(table, ROOT)}")
    if warnings:
        print(f"{warnings} tool warnings in {os.path.relpath(log, ROOT)}")

    leakage = sum(row[5][0] for row in standard) * 1e3
    if leakage > ceiling:
        finish(NAME, False, f"standard-cell leakage {leakage:.4f} mW at SS, above {ceiling:g} mW")
    block_tt = sum(row[5][1] for row in rows) * 1e3
    finish(NAME, True, f"standard-cell leakage {leakage:.4f} mW at SS (ceiling {ceiling:g} mW), "
           f"block {block_tt:.3f} mW at TT with the SRAMs' estimate")


if __name__ == "__main__":
    guard(NAME, main)
