#!/usr/bin/env python3
"""Four-state reset simulation of the RTL top in Icarus."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
from checklib import ROOT, CheckError, finish, guard, need_file, need_tool, run, work_dir

NAME = "check-reset"


def default_sources(copy):
    with open(need_file(os.path.join(ROOT, copy, "rtl", "files.f"))) as listing:
        sources = [line.strip() for line in listing if line.strip() and not line.startswith("#")]
    sources += ["rtl/sram/fakeram7_64x256.v", "tb/models/ICGx1_ASAP7_75t_L.v"]
    return [os.path.normpath(os.path.join(copy, source)) for source in sources]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="*", help="design sources, by default the RTL")
    parser.add_argument("--work", default="reset")
    parser.add_argument("--copy", default=".", help="project copy whose RTL is taken by default")
    options = parser.parse_args()

    iverilog = need_tool("iverilog")
    vvp = need_tool("vvp")
    sources = options.sources or default_sources(options.copy)
    for source in sources:
        need_file(os.path.join(ROOT, source))
    bench = need_file(os.path.join(ROOT, "signoff", "checks", "reset_tb.sv"))

    work = work_dir(options.work)
    image = os.path.join(work, "reset_tb.vvp")
    if os.path.exists(image):
        os.remove(image)
    run([iverilog, "-g2012", "-o", image, "-s", "reset_tb"] + sources + [bench],
        os.path.join(work, "compile.log"), timeout=300)
    lines = run([vvp, "-n", image], os.path.join(work, "simulate.log"), timeout=300)

    power_up = [line for line in lines if line.startswith("power-up: ")]
    if len(power_up) != 1:
        raise CheckError("the simulation printed no power-up state")
    if power_up[0] != "power-up: fill_ready = x, csr_ack = x":
        raise CheckError(f"outputs are not X before reset ({power_up[0][10:]}), "
                         "so the simulation is not four-state")

    unknown = [line for line in lines if line.startswith("X: ")]
    done = [re.match(r"reset_tb done: (\d+) samples, (\d+) unknown", line) for line in lines]
    done = [match for match in done if match]
    if len(done) != 1:
        raise CheckError("the simulation did not reach its end line")
    samples, count = int(done[0].group(1)), int(done[0].group(2))
    if samples == 0 or count != len(unknown):
        raise CheckError(f"simulation log does not add up ({samples} samples, "
                         f"{count} unknown counted, {len(unknown)} printed)")

    for line in lines:
        if line.startswith("phase: "):
            print(line)
    for line in unknown[:20]:
        print(line)
    if len(unknown) > 20:
        print(f"... {len(unknown) - 20} more in {os.path.relpath(work, ROOT)}/simulate.log")
    finish(NAME, not unknown,
           f"{len(unknown)} X or Z on control outputs in {samples} samples "
           f"after power-up, core reset and register-port reset")


if __name__ == "__main__":
    guard(NAME, main)
