# Osoyoos-ME

Osoyoos-ME is the motion-search sampler of a GPU texture unit. For each 8x8 block of a 32x32 group it searches a 64x64 luma window in four steps around an integer predictor (5x5 at 4 and 1 pixels, 3x3 at half and quarter pel) and returns the best quarter-pel vector with its 14-bit SAD and a flag for each axis on which the search could not be centred on the predictor, bit-exact with the Python model in `model/`. It is a flat ASAP7 hard macro at 1.188 GHz (SS, 0.63 V, 100 C) with four fakeram7_64x256 SRAMs as two ping-pong window buffers, 15 SAD lanes (CAND_ROWS = 3) and two interleaved search slots.

![Routed layout](runs/layout.png)

The picture is the routed block of release 1.1: the window SRAMs in the corners with their pins toward the centre, the north pins in the texture cache's order, and the logic between them.

**Status: release 1.1 signed off.** Release 1.1 adds the clamp flags to the result (`doc/interface.rst`, Result) by a functional ECO on the routed release 1.0, which the texture unit has already placed. One `make signoff` from a clean clone of commit ab1a4ac, with the locked limits beside it, built release 1.0 from its own commit, patched it, wrote the views and gave SIGNOFF PASS with `[frozen]` holding the base, every own check passing (`runs/eco_clamp.rst`). Release 1.0 stays buildable from commit 940a2e4 with `make release-1.0`.

## Targets

Figures are from the clean `make signoff` of release 1.1 at commit ab1a4ac (`runs/eco_clamp.rst`), unless the row says otherwise. SRAM paths rest on a typical-only view derated by 1.4 at SS, so they are estimates, and so are the power and IR figures, which take the SRAMs at 3 mW each.

| target | required | measured | source | state |
|---|---|---|---|---|
| core clock | 1.188 GHz at SS, 25 ps uncertainty, 5% OCV | setup +5.6 ps (window buffer select to the aligner) | `signoff run`, slack | closed |
| configuration clock | 250 MHz, asynchronous, 120 ps uncertainty | met | `signoff run`, slack | closed |
| hold, 8 ps uncertainty, SS and FF | no violation | +26.3 ps at SS, +5.1 ps at FF | `signoff run`, slack | closed |
| scan shift mode | 100 MHz | setup +425.9 ps, hold +5.1 ps | `signoff run`, slack | closed |
| north port budgets | in 380 ps, out 340 ps from the mean arrival | met, port registers within 8.7 ps of the mean (limit 42.1) | `signoff run`, slack and clocks | closed |
| register port budget | 1.6 ns each way | met | `signoff run`, slack | closed |
| slew and capacitance | Liberty limits | worst slew 262 ps at SS and FF (limit 320), no pin within 10% of a limit | `signoff run`, electrical; `flow/electrical_report.tcl` | closed |
| outline | 181.764 x 130.68 um, 1.39:1, long edge north | 23,753 um2 (goal at most 23,753) | `signoff run`, goals; `make check-floorplan` | closed |
| full scan | 8 chains, no chain on a synchronizer's first stage | 1107/1107/1107/1108/1109/1115/1108 on clk, 184 on cfg_clk, equal to the chain record, shift simulation passes on the routed design | `make check-scan`, `make check-floorplan` | closed |
| sustained rate | 72 cycles a block (90 below 5 rows) | 70 | bench `workload` | closed |
| step turnaround | 15 cycles | 12 | bench, `STEP_GAP` | closed |
| bit-exact results | every result | 12 runs, every result compared, also on the synthesized and routed netlists | `signoff run`, bench and gatesim | closed |
| cells | about 50,000 | 45,391 synthesized, 53,159 placed and routed | `signoff run`, size; `make check-util` | closed |
| starting utilization | 54% | 53.9% at floorplan, 60.7% routed | `make check-util` | closed |
| SLVT share | at most 35% | 0.7% | `make check-util` | closed |
| lane-register fanout | at most 24 sinks | 24 sinks past buffers, scan input included, 2,238 registers | `make check-fanout` (`runs/requirement5.rst`) | closed |
| stage balance | within 168 ps | 152.2 ps spread | `make check-stages` (`runs/requirement5.rst`) | closed |
| reset, four-state | no unknown control output | 0 unknown in 282 samples | `make check-reset` | closed |
| static IR drop | 3% per rail at 3 mW per SRAM | 0.83% VDD, 0.78% VSS at 56.8 mW, fed at the bump sites | `signoff run`, ir | closed |
| signal layers | M1 to M7, M8 and M9 power | no net above M7 | `signoff run`, routing | closed |
| DRC and LVS | clean | 0 markers beyond the stock classes, LVS by tracing passes | `signoff run`, drc and lvs | closed |
| equivalence | routed netlist equals the RTL | the patched layout equal to the 1.1 synthesized netlist and to the 1.1 RTL | `signoff run`, equiv and rtl | closed |
| clock tree | slew and port skew | 20.9 ps clock slew at TT (limit 60), skew 35 ps | `signoff run`, clocks | closed |
| coverage | 90% lines and branches | 100% and 100% | `signoff run`, coverage | closed |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 (the survivor is a change that no reachable input shows) | `signoff run`, mutants | closed |
| hand-off views | committed views equal the built ones | LEF, Liberty, SDC and pin table under `views/`, read back by `make check-views`; LEF and pin table byte-equal to release 1.0's | `signoff run`, rebuilt; `runs/views.rst` | closed |
| clamp flags and ID revision | `result_data[45:44]` set when b + pred lies outside [8, 48], ID 0x4F4D0002 | every result's flags equal to the model's and to the instruction's, on RTL and netlists | `signoff run`, bench (`window_edge`) and gatesim; `make test-model` | closed |
| frozen base | release 1.0's ports, pins, pin order, outline, placement and clock tree | 66 cells added, 8 removed, 0 resized, 0 moved, 220 nets rerouted; the 10 new clock sinks and 8 removed cells listed | `signoff run`, frozen; `make check-patch` | closed |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model and the cycle model, the full RTL at CAND_ROWS = 3, the testbench with twelve runs, coverage and mutants, constraints for both modes, the flow from synthesis to GDS with its timing ECO stage, the functional ECO of release 1.1 on the routed release 1.0 (`eco/`), the hand-off views and their integrator read, the integration notes, and the clean runs that sign off both releases.

Open:

- A mutant survives in `rtl/me_sequencer.sv` line 128 (bit 3 of a position compared with 224). No reachable input shows it, so it is listed rather than tested (`runs/signoff_run3.rst`).
- The bench list stays at the tool's limit of twelve runs, so the clamp flags are tested inside the existing runs (`window_edge` gained three windows).
- The Liberty models carry no derate, because the model writer ignores them, so hold through a model reads a few picoseconds better than the block's own timing (`runs/views.rst`).
- The SDC views of release 1.1 are not byte-equal to release 1.0's. Their clock references moved by 0.06 ps (`clk`) and 0.31 ps (`cfg_clk`) at SS, because the new sinks and rerouted leaf wires moved the mean clock arrival that the port budgets are counted from (`runs/eco_clamp.rst`).
- The patch's cones were chosen by comparing the two netlists over random inputs. That choice is not a proof; the proof that the patched layout equals the 1.1 netlist and RTL is sign-off's `equiv` and `rtl`.

RTL freeze: the RTL was frozen at commit 1aae354 and has changed twice since. The first change, at commit 4905439, was for cases 8 and 10 of the second design review (`doc/design_review.rst`). The second, at commit 33397af, added the clamp flags in result bits 44 and 45 and ID revision 2, because the frame interpolator that consumes the vectors must know when a vector is not a refinement of its predictor (`doc/interface.rst`, Result). It was made on the routed release 1.0 as a functional ECO. The outline has been fixed at 181.764 x 130.68 um since the first change.

## Releases

| release | commit | built by | run | result |
|---|---|---|---|---|
| 1.1 | ab1a4ac | `make signoff` (release 1.0, then `eco/`) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone with the locked limits beside it, 2026-12-23 | SIGNOFF PASS, 31 passed, lock compared, `[frozen]` on the base, every own check passing; `signoff run --release` on the same build: SIGNOFF PASS, 32 passed, 8 of 8 faults caught |
| 1.0 | 940a2e4 | `make release-1.0` (that commit's own flow, in `build/release-1.0`) | `make signoff` from a clean checkout of 940a2e4, 2026-12-23 (`runs/release.rst`) | SIGNOFF PASS, 30 passed |

Release 1.0 is commit 940a2e4, named by its hash. `make release-1.0` needs the repository's history, since it writes that commit out with `git archive`; a clone without history cannot build either release. `make signoff` builds release 1.1: it builds release 1.0 first, synthesizes the 1.1 RTL with the same script, applies the patch (`make eco-patch`, `eco-route`, `eco-timing`, `eco-finish`), writes the views (`make eco-views`) and runs the whole sign-off and the own checks on `build/eco/6_final.odb`. A full implementation of the 1.1 RTL (`make synth` onwards, as CI runs through placement, and `make route`, `make finish`, `make views` in `build/flow`) is not the released database: it is a new layout with a new placement and clock tree.

## Use

The tools are those of the machine: the `signoff` command (the project's sign-off, required), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and numpy, and ImageMagick for the small picture in `runs/`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the model's tests, the four-state reset check, `signoff run signoff/osoyoos_me.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (`make place`), `signoff run --early` on the placed database, the own checks' self-tests, and the floorplan and scan check with its self-test. It took 8.4 minutes on a clean clone of commit ab1a4ac. `bash .ci/run` installs what is missing and calls it.

Release targets: `make signoff` (release 1.1 from a clean checkout: release 1.0, the patch, the views, the whole sign-off run and the own checks, outside CI; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` runs the release bars), `make release-1.0`, the patch stages `make eco-patch`, `eco-route`, `eco-timing`, `eco-finish` and `eco-views`, `make eco-views-commit` (copies the small views to `views/`), `make eco-report` (timing of the patch's paths) and `make eco-pictures` (the pictures in `runs/`).

Full implementation in `build/flow`, which CI runs through placement: `make synth`, `make floorplan`, `make pdn`, `make place`, `make repair`, `make report-placed`, `make cts`, `make route`, `make eco`, `make gds`, `make views`, `make layout-png`.

Checks: `make check-views` and `check-views-selftest` read the committed views as the integrator does, and the project's own checks are `make check-reset check-scan check-util check-patch check-fanout check-stages` (`CHECK_ODB=` names the database; each but check-patch has a `-selftest` that must fail on a bad input, and check-patch's bad input is a planted fault). Stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM simulation model |
| `tb/` | top-level testbench and the clock-gate model for the project's own simulations |
| `model/` | bit-exact search model, cycle model and their tests |
| `tests/` | case generator and the generated cases, bad inputs for the own checks, and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis and OpenROAD stages, pin order, floorplan check |
| `eco/` | the functional ECO of release 1.1 on the routed release 1.0: patch, route, report and picture scripts |
| `signoff/` | sign-off configuration, locked limits, planted faults, own checks |
| `views/` | committed hand-off views of release 1.1 (LEF, Liberty, SDC, pin table), generated by `make eco-views` |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table, run records, the layout picture and the patch picture |
