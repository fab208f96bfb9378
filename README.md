# Osoyoos-ME

Osoyoos-ME is the motion-search sampler of a GPU texture unit. For each 8x8 block of a 32x32 group it searches a 64x64 luma window in four steps around an integer predictor (5x5 at 4 and 1 pixels, 3x3 at half and quarter pel) and returns the best quarter-pel vector with its 14-bit SAD, bit-exact with the Python model in `model/`. It is a flat ASAP7 hard macro at 1.188 GHz (SS, 0.63 V, 100 C) with four fakeram7_64x256 SRAMs as two ping-pong window buffers, 15 SAD lanes (CAND_ROWS = 3) and two interleaved search slots.

![Repaired placement](runs/layout.png)

The picture is the repaired placement of the third design: window SRAMs in the corners with their pins toward the centre, north pins in the texture cache's order, logic between them.

**Status: not signed off.** The third routed design has a GDS, hand-off views and a whole `signoff run` in both modes (`runs/signoff_run3.rst`), recorded in `runs/signoff.csv`. Every check passes but one: slew is over the 0.32 ns limit on 22 pins of one routed net (worst 353 ps at FF), which the ECO stage could not repair and route clean in three attempts. `signoff/pending` lists it with its figure, and the verdict is SIGNOFF OPEN.

## Targets

Unless the row says otherwise, figures are from the third whole sign-off run (`runs/signoff_run3.rst`), on the design routed from commit 4905439, run with the scripts of commit 57cbf44, whose ECO stage fell back to the routed database. SRAM paths rest on a typical-only view derated by 1.4 at SS, so they are estimates, and so are the power and IR figures, which take the SRAMs at 3 mW each.

| target | required | measured | source | state |
|---|---|---|---|---|
| core clock | 1.188 GHz at SS, 25 ps uncertainty, 5% OCV | setup +10.0 ps (slot select to the interpolator) | `signoff run`, slack | closed |
| configuration clock | 250 MHz, asynchronous, 120 ps uncertainty | met | `signoff run`, slack | closed |
| hold, 8 ps uncertainty, SS and FF | no violation | +24.2 ps at SS, +1.2 ps at FF | `signoff run`, slack | closed |
| scan shift mode | 100 MHz | setup +429 ps, hold +1.2 ps | `signoff run`, slack | closed |
| north port budgets | in 380 ps, out 340 ps from the mean arrival | met, port registers within 9.2 ps of the mean (limit 42) | `signoff run`, slack and clocks | closed |
| register port budget | 1.6 ns each way | met | `signoff run`, slack | closed |
| slew and capacitance | Liberty limits | slew 353 ps against 320 on 22 pins of one net, capacitance met | `signoff run`, electrical | open |
| full scan | 8 chains, no chain on a synchronizer's first stage | 7 x 1107/1108 on clk, 184 on cfg_clk, shift simulation passes on the routed design | `make check-scan`, `make check-floorplan` | closed |
| sustained rate | 72 cycles a block (90 below 5 rows) | 70 | bench `workload` | closed |
| step turnaround | 15 cycles | 12 | bench, `STEP_GAP` | closed |
| bit-exact results | every result | 12 runs, every result compared, also on the synthesized and routed netlists | `signoff run`, bench and gatesim | closed |
| cells | about 50,000 | 45,283 synthesized, 52,841 placed and routed | `signoff run`, size and placement | closed |
| starting utilization | 54% | 53.9% at floorplan, 60.5% routed | `make check-util` | closed |
| SLVT share | at most 35% | 0.6% | `make check-util` | closed |
| lane-register fanout | at most 24 sinks | 24 sinks past buffers, scan input included | `make check-fanout` | closed |
| stage balance | within 168 ps | 155.8 ps spread (routed, propagated clocks, placement parasitics) | `make check-stages` | closed |
| reset, four-state | no unknown control output | 0 unknown in 282 samples | `make check-reset` | closed |
| static IR drop | 3% per rail at 3 mW per SRAM | 0.83% VDD, 0.78% VSS at 56.7 mW, fed at the bump sites | `signoff run`, ir | closed |
| signal layers | M1 to M7, M8 and M9 power | no net above M7 | `signoff run`, routing | closed |
| DRC and LVS | clean | 0 markers beyond stock, LVS by tracing passes | `signoff run`, drc and lvs | closed |
| equivalence | routed netlist equals the RTL | equal to the synthesized netlist and to the RTL | `signoff run`, equiv and rtl | closed |
| clock tree | slew and port skew | 23.3 ps clock slew at TT (limit 60), skew 35 ps | `signoff run`, clocks | closed |
| coverage | 90% lines and branches | 100% and 100% | `signoff run`, coverage | closed |
| mutants | 85% of all, 70% of control | 29 of 30 (the survivor is a change that no reachable input shows, listed in `runs/signoff_run3.rst`), 20 of 20 | `signoff run`, mutants | closed |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model and the cycle model, the full RTL at CAND_ROWS = 3, the testbench with twelve runs, coverage and mutants, constraints for both modes, synthesis, the floorplan, placement, clock tree, routing, the ECO stage, GDS and hand-off views (`make views`), three whole sign-off runs, the record in `runs/signoff.csv`, and the three cases of the second design review (`doc/design_review.rst`, cases 8 to 10).

Open:

- Slew on one routed net (`signoff/pending`). The ECO stage's repair did not route clean in three attempts, and the next ones are a whole detailed route from the guides after the repair, or splitting the net before detailed routing (`runs/signoff_run3.rst`).
- One `make signoff` from a clean checkout in a single command. The third run went through the same stages target by target in one build folder.
- A surviving mutant that no reachable input can show, listed in `runs/signoff_run3.rst`.
- The ECO stage repeats code that sets up the corners in `flow/cts.tcl` and `flow/route.tcl`.

RTL freeze: the RTL was frozen at commit 1aae354 and changed once since, at commit 4905439, for cases 8 and 10 of the second design review (`doc/design_review.rst`): steps 2 to 4 start from the previous winner, and the enable closes only `instr_ready`.

## Use

The tools are those of the machine: the `signoff` command (the project's sign-off, required), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and numpy, and ImageMagick for the small picture in `runs/`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the model's tests, the four-state reset check, `signoff run signoff/osoyoos_me.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (`make place`), `signoff run --early` on the placed database, the own checks' self-tests and the floorplan and scan check. It takes about 8 minutes on a clean clone. `bash .ci/run` installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make repair`, `make report-placed`, `make cts`, `make route`, `make eco`, `make gds`, `make views`, `make signoff` (a clean rebuild to GDS, the whole sign-off run and the own checks, outside CI), `make layout-png`, and the project's own checks `make check-reset check-scan check-util check-fanout check-stages` (each with a `-selftest` that must fail on a bad input). Stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.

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
