# Osoyoos-ME

Osoyoos-ME is the motion-search sampler of a GPU texture unit. For each 8x8 block of a 32x32 group it searches a 64x64 luma window in four steps around an integer predictor (5x5 at 4 and 1 pixels, 3x3 at half and quarter pel) and returns the best quarter-pel vector with its 14-bit SAD, bit-exact with the Python model in `model/`. It is a flat ASAP7 hard macro at 1.188 GHz (SS, 0.63 V, 100 C) with four fakeram7_64x256 SRAMs as two ping-pong window buffers, 15 SAD lanes (CAND_ROWS = 3) and two interleaved search slots.

![Repaired placement](runs/layout.png)

The picture is the repaired placement: window SRAMs in the corners with their pins toward the centre, north pins in the texture cache's order, logic between them.

**Status: not signed off.** The design is placed and repaired with setup met at SS. The clock tree, routing, GDS and a whole sign-off run are not done yet, so every layout and timing target below is open.

## Targets

Figures are from commit 8cf2d49 (the repaired placement in `runs/README.rst`) unless the row says otherwise. Timing before the clock tree uses ideal clocks and placement parasitics. SRAM paths rest on a typical-only view derated by 1.4 at SS, so they are estimates.

| target | required | measured | source | state |
|---|---|---|---|---|
| core clock | 1.188 GHz at SS | setup WNS +5.7 ps, TNS 0 (placed, ideal clocks) | `make report-placed` | open until routed |
| configuration clock | 250 MHz, asynchronous | setup WNS +1798 ps (placed) | `make report-placed` | open until routed |
| hold, 8 ps uncertainty, SS and FF | no violation | not run | | open |
| north port budgets | in 380 ps, out 340 ps | constrained, met at placement | `make early` | open until routed |
| register port budget | 1.6 ns each way | constrained, met at placement | `make early` | open until routed |
| scan shift | 100 MHz, 8 chains | 7 x 1095/1096 on clk, 184 on cfg_clk, shift simulation passes | `make check-scan` | open until routed |
| sustained rate | 72 cycles a block (90 below 5 rows) | 70 | bench `workload` | closed |
| step turnaround | 15 cycles | 12 | bench, `STEP_GAP` | closed |
| bit-exact results | every result | 12 runs, every result compared | `signoff run --only bench` | closed |
| cells | about 50,000 | 44,062 synthesized, 47,451 placed | `make synth`, `make report-placed` | open until routed |
| starting utilization | 54% | 53.6% at floorplan, 58.0% after repair | `make check-util` | closed |
| SLVT share | at most 35% | 0.2% (placed) | `make check-util` | open until routed |
| lane-register fanout | at most 24 sinks | 24 sinks past buffers, scan input included | `make check-fanout` | open until routed |
| stage balance | within 168 ps | 150 ps spread (placed, ideal clocks) | `make check-stages` | open until routed |
| reset, four-state | no unknown control output | 0 unknown in 284 samples | `make check-reset` | closed |
| static IR drop | 3% per rail at 3 mW per SRAM | not run | | open |
| coverage | 90% lines and branches | 100% and 100% | `signoff run --only coverage` | closed |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run --only mutants` | closed |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model and the cycle model, the full RTL at CAND_ROWS = 3, the testbench with twelve runs, coverage and mutants, constraints for both modes, synthesis, and the flow through a repaired placement on the designed floorplan.

Open: the clock tree, routing, fill, GDS and hand-off views, a whole `signoff run` in both modes, IR drop and hold. `signoff/pending` lists the open sign-off items with their figures.

## Use

The tools are those of the machine: the `signoff` command (the project's sign-off, required), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and numpy, and ImageMagick for the small picture in `runs/`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the model's tests, `signoff run signoff/osoyoos_me.toml --only lock,design,bench,mutants`, the flow through global placement (`make place`), `signoff run --early` on the placed database and the floorplan and scan check. `bash .ci/run` installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make repair`, `make report-placed`, `make layout-png`, and the project's own checks `make check-reset check-scan check-util check-fanout check-stages` (each with a `-selftest` that must fail on a bad input). Stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM simulation model |
| `tb/` | top-level testbench and the clock-gate model for the project's own simulations |
| `model/` | bit-exact search model, cycle model and their tests |
| `tests/` | case generator and the generated cases, and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis and OpenROAD stages, pin order, floorplan check |
| `signoff/` | sign-off configuration, locked limits, pending items, own checks |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
