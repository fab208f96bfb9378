# Osoyoos-ME

Osoyoos-ME is the motion-search sampler of a GPU texture unit. For each 8x8 block of a 32x32 group it searches a 64x64 luma window in four steps around an integer predictor (5x5 at 4 and 1 pixels, 3x3 at half and quarter pel) and returns the best quarter-pel vector with its 14-bit SAD, bit-exact with the Python model in `model/`. It is a flat ASAP7 hard macro at 1.188 GHz (SS, 0.63 V, 100 C) with four fakeram7_64x256 SRAMs as two ping-pong window buffers, 15 SAD lanes (CAND_ROWS = 3) and two interleaved search slots.

![Routed layout](runs/layout.png)

The picture is the routed block of the signed-off run: the window SRAMs in the corners with their pins toward the centre, the north pins in the texture cache's order, and the logic between them.

**Status: signed off.** A clean rebuild from an empty build folder (`runs/signoff_run4.rst`, commit ade2ec1) passed every check of `signoff run` in both modes and every own check, but for the pending row for slew, which no longer had anything to hold and was removed. Brought to commit 940a2e4 in the same folder, `make signoff` gave SIGNOFF PASS with every own check passing, and recorded `runs/signoff.csv`. A second clean checkout of 940a2e4, the release commit, gave SIGNOFF PASS in one `make signoff` (`runs/release.rst`).

## Targets

Figures are from the clean rebuild of commit ade2ec1 and its sign-off run on commit 940a2e4 (`runs/signoff_run4.rst`). SRAM paths rest on a typical-only view derated by 1.4 at SS, so they are estimates, and so are the power and IR figures, which take the SRAMs at 3 mW each.

| target | required | measured | source | state |
|---|---|---|---|---|
| core clock | 1.188 GHz at SS, 25 ps uncertainty, 5% OCV | setup +5.5 ps (window buffer select to the aligner) | `signoff run`, slack | closed |
| configuration clock | 250 MHz, asynchronous, 120 ps uncertainty | met | `signoff run`, slack | closed |
| hold, 8 ps uncertainty, SS and FF | no violation | +26.4 ps at SS, +5.1 ps at FF | `signoff run`, slack | closed |
| scan shift mode | 100 MHz | setup +423.7 ps, hold +5.1 ps | `signoff run`, slack | closed |
| north port budgets | in 380 ps, out 340 ps from the mean arrival | met, port registers within 8.7 ps of the mean (limit 42.1) | `signoff run`, slack and clocks | closed |
| register port budget | 1.6 ns each way | met | `signoff run`, slack | closed |
| slew and capacitance | Liberty limits | worst slew 262 ps at SS and FF (limit 320), no pin within 10% of a limit | `signoff run`, electrical; `flow/electrical_report.tcl` | closed |
| outline | 181.764 x 130.68 um, 1.39:1, long edge north | 23,753 um2 (goal at most 23,753) | `signoff run`, goals; `make check-floorplan` | closed |
| full scan | 8 chains, no chain on a synchronizer's first stage | 7 x 1107/1108 on clk, 184 on cfg_clk, shift simulation passes on the routed design | `make check-scan`, `make check-floorplan` | closed |
| sustained rate | 72 cycles a block (90 below 5 rows) | 70 | bench `workload` | closed |
| step turnaround | 15 cycles | 12 | bench, `STEP_GAP` | closed |
| bit-exact results | every result | 12 runs, every result compared, also on the synthesized and routed netlists | `signoff run`, bench and gatesim | closed |
| cells | about 50,000 | 45,283 synthesized, 53,101 placed and routed | `signoff run`, size; `make check-util` | closed |
| starting utilization | 54% | 53.9% at floorplan, 60.6% routed | `make check-util` | closed |
| SLVT share | at most 35% | 0.7% | `make check-util` | closed |
| lane-register fanout | at most 24 sinks | 24 sinks past buffers, scan input included, 2,238 registers | `make check-fanout` (`runs/requirement5.rst`) | closed |
| stage balance | within 168 ps | 152.2 ps spread | `make check-stages` (`runs/requirement5.rst`) | closed |
| reset, four-state | no unknown control output | 0 unknown in 282 samples | `make check-reset` | closed |
| static IR drop | 3% per rail at 3 mW per SRAM | 0.83% VDD, 0.78% VSS at 56.8 mW, fed at the bump sites | `signoff run`, ir | closed |
| signal layers | M1 to M7, M8 and M9 power | no net above M7 | `signoff run`, routing | closed |
| DRC and LVS | clean | 0 markers beyond the stock classes, LVS by tracing passes | `signoff run`, drc and lvs | closed |
| equivalence | routed netlist equals the RTL | equal to the synthesized netlist and to the RTL | `signoff run`, equiv and rtl | closed |
| clock tree | slew and port skew | 20.9 ps clock slew at TT (limit 60), skew 35 ps | `signoff run`, clocks | closed |
| coverage | 90% lines and branches | 100% and 100% | `signoff run`, coverage | closed |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 (the survivor is a change that no reachable input shows) | `signoff run`, mutants | closed |
| hand-off views | committed views equal the built ones | LEF, Liberty, SDC and pin table under `views/`, read back by `make check-views` | `signoff run`, rebuilt; `runs/views.rst` | closed |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model and the cycle model, the full RTL at CAND_ROWS = 3, the testbench with twelve runs, coverage and mutants, constraints for both modes, the flow from synthesis to GDS with the ECO stage, the hand-off views and their integrator read, the integration notes, and the clean rebuild that signs the block off.

Open:

- A mutant survives in `rtl/me_sequencer.sv` line 126 (bit 3 of a position compared with 224). No reachable input shows it, so it is listed rather than tested (`runs/signoff_run3.rst`).
- The bench list stays at the tool's limit of twelve runs.
- The Liberty models carry no derate, because the model writer ignores them, so hold through a model reads a few picoseconds better than the block's own timing (`runs/views.rst`).

RTL freeze: the RTL was frozen at commit 1aae354 and changed once since, at commit 4905439, for cases 8 and 10 of the second design review (`doc/design_review.rst`). The outline has been fixed at 181.764 x 130.68 um since then.

## Release 1.0

Release 1.0 is commit 940a2e4, tagged `v1.0`. Later commits add run records and this page only.

| run | date | commit | result |
|---|---|---|---|
| `signoff run --release` on the clean rebuild's database | 2026-12-23 | 940a2e4 | SIGNOFF PASS, 30 passed, every planted fault caught, nothing open |
| `make signoff` from a clean checkout | 2026-12-23 | 940a2e4 | SIGNOFF PASS, 30 passed, every own check passing, views equal to the committed ones, 1 h 43 min |

Nothing is pending. The items listed as open above are weaknesses that no check fails on. `runs/release.rst` holds both runs.

## Use

The tools are those of the machine: the `signoff` command (the project's sign-off, required), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and numpy, and ImageMagick for the small picture in `runs/`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the model's tests, the four-state reset check, `signoff run signoff/osoyoos_me.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (`make place`), `signoff run --early` on the placed database, the own checks' self-tests, and the floorplan and scan check with its self-test. It took 10 minutes on a clean clone of commit ade2ec1. `bash .ci/run` installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make repair`, `make report-placed`, `make cts`, `make route`, `make eco`, `make gds`, `make views`, `make views-commit` (copies the small views to `views/`), `make check-views` and `check-views-selftest`, `make signoff` (a clean rebuild to GDS, the views, the whole sign-off run and the own checks, outside CI; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` runs the release bars), `make layout-png` and `make runs/layout.png`, and the project's own checks `make check-reset check-scan check-util check-fanout check-stages` (each with a `-selftest` that must fail on a bad input). Stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM simulation model |
| `tb/` | top-level testbench and the clock-gate model for the project's own simulations |
| `model/` | bit-exact search model, cycle model and their tests |
| `tests/` | case generator and the generated cases, bad inputs for the own checks, and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis and OpenROAD stages, pin order, floorplan check |
| `signoff/` | sign-off configuration, locked limits, planted faults, own checks |
| `views/` | committed hand-off views (LEF, Liberty, SDC, pin table), generated by `make views` |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
