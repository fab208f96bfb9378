# Osoyoos-ME

Osoyoos-ME is the motion-search sampler of a GPU texture unit. For each 8x8 block of a 32x32 group it searches a 64x64 luma window in four steps around an integer predictor (5x5 at 4 and 1 pixels, 3x3 at half and quarter pel) and returns the best quarter-pel vector with its 14-bit SAD, bit-exact with the Python model in `model/`. It is a flat ASAP7 hard macro at 1.188 GHz (SS, 0.63 V, 100 C) with four fakeram7_64x256 SRAMs as two ping-pong window buffers, 15 SAD lanes (CAND_ROWS = 3) and two interleaved search slots.

![Repaired placement](runs/layout.png)

The picture is the repaired placement: window SRAMs in the corners with their pins toward the centre, north pins in the texture cache's order, logic between them.

**Status: not signed off.** The routed design has a GDS and a whole `signoff run` in both modes (`runs/signoff_run2.rst`). Every check passes but two: setup at SS misses by 1.3 ps on two SRAM-read paths, and the figures are not yet recorded in `runs/signoff.csv`. `signoff/pending` lists both with their figures.

## Targets

Unless the row says otherwise, figures are from the second whole sign-off run (`runs/signoff_run2.rst`), on the design routed from commit d783bdc. SRAM paths rest on a typical-only view derated by 1.4 at SS, so they are estimates, and so are the power and IR figures, which take the SRAMs at 3 mW each.

| target | required | measured | source | state |
|---|---|---|---|---|
| core clock | 1.188 GHz at SS, 25 ps uncertainty, 5% OCV | setup -1.3 ps on 2 of 16,773 endpoints (SRAM read to aligner), TNS -2.0 ps | `signoff run`, slack | open |
| configuration clock | 250 MHz, asynchronous, 120 ps uncertainty | met | `signoff run`, slack | closed |
| hold, 8 ps uncertainty, SS and FF | no violation | +25.8 ps at SS, +6.0 ps at FF | `signoff run`, slack | closed |
| scan shift mode | 100 MHz | setup +431 ps, hold +6.0 ps | `signoff run`, slack | closed |
| north port budgets | in 380 ps, out 340 ps from the mean arrival | met, port registers within 7.8 ps of the mean (limit 30) | `signoff run`, slack and clocks | closed |
| register port budget | 1.6 ns each way | met | `signoff run`, slack | closed |
| full scan | 8 chains, no chain on a synchronizer's first stage | 7 x 1095/1096 on clk, 184 on cfg_clk, shift simulation passes on the routed design | `make check-scan`, `make check-floorplan` | closed |
| sustained rate | 72 cycles a block (90 below 5 rows) | 70 | bench `workload` | closed |
| step turnaround | 15 cycles | 12 | bench, `STEP_GAP` | closed |
| bit-exact results | every result | 12 runs, every result compared, also on the synthesized and routed netlists | `signoff run`, bench and gatesim | closed |
| cells | about 50,000 | 44,062 synthesized, 52,178 placed and routed | `signoff run`, size and placement | closed |
| starting utilization | 54% | 53.6% at floorplan, 60.4% routed | `make check-util` | closed |
| SLVT share | at most 35% | 0.6% | `make check-util` | closed |
| lane-register fanout | at most 24 sinks | 24 sinks past buffers, scan input included | `make check-fanout` | closed |
| stage balance | within 168 ps | 141 ps spread (routed, propagated clocks, placement parasitics) | `make check-stages` | closed |
| reset, four-state | no unknown control output | 0 unknown in 282 samples | `make check-reset` | closed |
| static IR drop | 3% per rail at 3 mW per SRAM | 0.83% VDD, 0.78% VSS at 56.4 mW, fed at the bump sites | `signoff run`, ir | closed |
| signal layers | M1 to M7, M8 and M9 power | no net above M7 | `signoff run`, routing | closed |
| DRC and LVS | clean | 0 markers beyond stock, LVS by tracing passes | `signoff run`, drc and lvs | closed |
| equivalence | routed netlist equals the RTL | equal to the synthesized netlist and to the RTL | `signoff run`, equiv and rtl | closed |
| clock tree | slew and port skew | 18.7 ps clock slew at TT (limit 60), skew 41 ps | `signoff run`, clocks | closed |
| coverage | 90% lines and branches | 100% and 100% | `signoff run`, coverage | closed |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run`, mutants | closed |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model and the cycle model, the full RTL at CAND_ROWS = 3, the testbench with twelve runs, coverage and mutants, constraints for both modes, synthesis, the floorplan, placement, clock tree, routing and GDS, and whole sign-off runs in both modes.

Open: the 1.3 ps setup miss, for an ECO stage on the routed database that is not written yet; the recorded figures in `runs/signoff.csv`; the hand-off views of the second routed design (`make views` ran only on the first); and one `make signoff` from a clean checkout in a single command (the second run went through the same stages target by target).

RTL freeze: the RTL was frozen at commit 1aae354. Any later RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Use

The tools are those of the machine: the `signoff` command (the project's sign-off, required), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and numpy, and ImageMagick for the small picture in `runs/`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the model's tests, `signoff run signoff/osoyoos_me.toml --only lock,design,bench,mutants`, the flow through global placement (`make place`), `signoff run --early` on the placed database and the floorplan and scan check. `bash .ci/run` installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make repair`, `make report-placed`, `make cts`, `make route`, `make gds`, `make views`, `make signoff` (a clean rebuild to GDS, the whole sign-off run and the own checks, outside CI), `make layout-png`, and the project's own checks `make check-reset check-scan check-util check-fanout check-stages` (each with a `-selftest` that must fail on a bad input). Stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.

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
