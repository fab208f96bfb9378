# Osoyoos-ME

Osoyoos-ME is the motion-search sampler of a GPU texture unit. For each 8x8 block of a 32x32 group it searches a 64x64 luma window in four steps around an integer predictor (5x5 at 4 and 1 pixels, 3x3 at half and quarter pel) and returns the best quarter-pel vector with its 14-bit SAD and from release 1.1 a flag for each axis on which the search could not be centred on the predictor, bit-exact with the Python model in `model/`. It is a flat ASAP7 hard macro at 1.188 GHz (SS, 0.63 V, 100 C) with four fakeram7_64x256 SRAMs as two ping-pong window buffers, 15 SAD lanes (CAND_ROWS = 3) and two interleaved search slots.

![Routed layout](runs/layout.png)

The picture is the routed block of release 1.0: the window SRAMs in the corners with their pins toward the centre, the north pins in the texture cache's order, and the logic between them. Release 1.1 adds 66 cells to it, ringed in `runs/patch.png`. Release 1.2 swaps 38,740 LVT cells to their RVT twins, and `runs/flavors.png` shows the cells that kept a faster flavor (LVT orange, LVT clock tree yellow, SLVT magenta), where the critical logic lies. `runs/grade_1300.png` is release 2.0 in the same colours, and `runs/register_port.png` rings the four cells that release 1.3 adds to release 1.2.

**Status: releases 1.0, 1.1, 1.2, 2.0, 1.3 and 2.1 signed off; the hand-off to the texture unit is release 1.3 at 1.188 GHz and release 2.1 at 1.3 GHz.** Releases 1.3 and 2.1 are releases 1.2 and 2.0 with the register port mended, as a functional ECO on each routed database (`eco/register_port/`, `runs/register_port.rst`): `STATUS.core_reset_seen` is set exactly once for each core reset, so a write of 1 that clears it holds until the next one, and reads during the power-up core reset return 0 instead of the snapshot registers' power-up state. Releases 1.2 and 2.0 carry both faults and are superseded. Their figures below are from the working build of commit 6f842a8, made from an empty build folder (release 1.3's database is unchanged since commit 24b996b); no clean run from an export has covered them yet. Release 2.0 is a speed grade for the GPU's faster bin: release 1.1's function built from synthesis at a 769.2 ps core clock in `grade_1300/`, in the outline, SRAM places, pin table and pin order of release 1.2, with its leakage recovered by release 1.2's swap (`runs/grade_1300.rst`). One `make -j2 signoff SIGNOFF_FLAGS=--record` from an export of commit ff45727 without its history, with the locked limits beside it, built and signed off releases 1.0, 1.1, 1.2 and 2.0 in 3 h 48 min, each with SIGNOFF PASS, its lock compared, its views rebuilt equal and its own checks passing, and wrote a record byte-equal to the committed `runs/signoff.csv` (`runs/grade_1300.rst`, Clean run of all four releases). Release 1.2 is release 1.1 with 38,740 cells swapped to RVT on its routed database, which cuts the standard cells' leakage at SS from 0.619 to 0.251 mW with no cell or wire moved and no worse slack (`runs/leakage_recovery.rst`). One scan-input hold path falls under the swap's 10 ps guard band and is listed in `signoff/pending`. Release 1.0 is built in place: `rtl/`, `tb/`, `constraints/` and `flow/` hold it unchanged. Release 1.1 adds the clamp flags to the result (`doc/interface.rst`, Result) as a functional ECO on the routed release 1.0, which the texture unit has already placed. Its RTL and test changes are patches in `eco/clamp_flags/`, applied to a copy of the project, and it has its own sign-off configuration. Earlier clean runs of commits 1a3624b (releases 1.0 to 1.2, `runs/leakage_recovery.rst`, Clean run) and 19e4c6e (releases 1.0 and 1.1, `runs/eco_layout.rst`) had built and signed off those releases before.

## Targets

Figures are those of release 1.1 from the clean `make signoff` of commit 19e4c6e (`runs/eco_layout.rst`), unless the row says otherwise; the clean run of commit 1a3624b gave release 1.1 the same figures. Release 1.2 changes masters only, and its own figures follow in the second table. Release 1.0's figures from the same run differ only where a row says so. SRAM paths rest on a typical-only view derated by 1.4 at SS, so they are estimates, and so are the power and IR figures, which take the SRAMs at 3 mW each.

| target | required | measured | source | state |
|---|---|---|---|---|
| core clock | 1.188 GHz at SS, 25 ps uncertainty, 5% OCV | setup +5.6 ps (window buffer select to the aligner); release 1.0 +5.5 ps | `signoff run`, slack | closed |
| configuration clock | 250 MHz, asynchronous, 120 ps uncertainty | met | `signoff run`, slack | closed |
| hold, 8 ps uncertainty, SS and FF | no violation | +26.3 ps at SS, +5.1 ps at FF | `signoff run`, slack | closed |
| scan shift mode | 100 MHz | setup +425.9 ps, hold +5.1 ps | `signoff run`, slack | closed |
| north port budgets | in 380 ps, out 340 ps from the mean arrival | met, port registers within 8.7 ps of the mean (limit 42.1) | `signoff run`, slack and clocks | closed |
| register port budget | 1.6 ns each way | met | `signoff run`, slack | closed |
| slew and capacitance | Liberty limits | worst slew 262 ps at SS and FF (limit 320), no pin within 10% of a limit | `signoff run`, electrical; `flow/electrical_report.tcl` | closed |
| outline | 181.764 x 130.68 um, 1.39:1, long edge north | 23,753 um2 (goal at most 23,753) | `signoff run`, goals; `make check-floorplan` | closed |
| full scan | 8 chains, no chain on a synchronizer's first stage | 1107/1107/1107/1108/1109/1115/1108 on clk, 184 on cfg_clk (release 1.0: 1107 and 1107 in chains 4 and 5), equal to each release's chain record, shift simulation passes on both routed designs | `make check-scan`, `make check-floorplan` | closed |
| sustained rate | 72 cycles a block (90 below 5 rows) | 70 | bench `workload` | closed |
| step turnaround | 15 cycles | 12 | bench, `STEP_GAP` | closed |
| bit-exact results | every result | 12 runs, every result compared, also on the synthesized and routed netlists | `signoff run`, bench and gatesim | closed |
| cells | about 50,000 | 45,391 synthesized, 53,159 placed and routed (release 1.0: 45,283 and 53,101) | `signoff run`, size; `make check-util` | closed |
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
| hand-off views | committed views equal the built ones | release 1.1's in `eco/clamp_flags/views/`, release 1.0's in `views/`, each compared with its own fresh build; LEF and pin table of 1.1 byte-equal to 1.0's | `signoff run`, rebuilt in each configuration; `runs/views.rst` | closed |
| clamp flags and ID revision | `result_data[45:44]` set when b + pred lies outside [8, 48], ID 0x4F4D0002 | every result's flags equal to the model's and to the instruction's, on RTL and netlists | `signoff run signoff/osoyoos_me_clamp.toml`, bench (`window_edge`) and gatesim; `make clamp-test-model` | closed |
| frozen base | release 1.0's ports, pins, pin order, outline, placement and clock tree | 66 cells added, 8 removed, 0 resized, 0 moved, 220 nets rerouted; the 10 new clock sinks and 8 removed cells listed | `signoff run signoff/osoyoos_me_clamp.toml`, frozen; `make check-patch` | closed |
| size of the ECO | at most 100 cells added, 10 removed, 0 moved, 0 resized, 440 nets rerouted, from the gate count of the change (`doc/plan.rst`, Release 1.1 change) | 66, 8, 0, 0, 220 | `signoff run signoff/osoyoos_me_clamp.toml`, goals | closed |

Release 1.2, from the clean `make signoff SIGNOFF_FLAGS=--record` of commit 1a3624b on 2026-12-24 (`runs/leakage_recovery.rst`, Clean run); the rest of the table above holds for it unchanged, with the own checks passing on its database:

| target | required | measured | source | state |
|---|---|---|---|---|
| leakage | standard cells at SS at most half of release 1.1's 0.619 mW | 0.251 mW at SS, 0.025 at TT, 0.015 at FF (release 1.1: 0.619, 0.064, 0.035); SRAMs 0.516 mW (estimate) | `make check-leakage` (ceiling 0.310 mW) | closed |
| core clock | setup no worse than release 1.1's +5.564 ps | +6.026 ps | `signoff run`, slack and goals | closed |
| hold, SS and FF | no worse than release 1.1's +5.148 ps | +26.6 ps at SS, +5.239 ps at FF; shift +5.239 ps | `signoff run`, slack and goals | closed |
| guard band | no endpoint under 10 ps that was above it, none lower where it was under | 1 endpoint under it, hold from `scan_in[6]` at FF, 8.843 ps (10.056 in release 1.1); the repair sessions mended a second (now 11.906 ps) | `make leakage-report` | open, listed in `signoff/pending` |
| frozen release 1.1 | ports, logic, clock tree, placement, pins, pin order, outline and every routing and via layer | 0 added, 0 removed, 0 moved, 0 rerouted, 38,740 resized (goal at most 48,384) | `signoff run`, frozen and goals | closed |
| power | at most 56.75 mW, release 1.1's less half the TT leakage that the swap can reach | 55.88 mW (release 1.1: 56.78) | `signoff run`, power and goals | closed |
| SLVT share and flavor mix | SLVT at most 35% | 0.7% SLVT, 42,216 RVT and 10,596 LVT logic cells | `make check-util` | closed |
| hand-off views | committed views equal the built ones | `eco/leakage_recovery/views/`; LEF and pin table byte-equal to release 1.1's, SDC references moved by at most 0.05 ps | `signoff run`, rebuilt; `make check-views`; `make leakage-compare-views` | closed |
| masters only | every place and wire of release 1.1, masters as the swap list says | equal, 38,740 masters changed | `make leakage-compare-db` | closed |

Release 2.0, the 1.3 GHz grade, from `make signoff-grade SIGNOFF_FLAGS=--record` on the working build of commit ef2fe2b on 2026-12-24 (`runs/grade_1300.rst`); the clean `make -j2 signoff` of commit ff45727 gave the same sign-off figures and own-check results, from byte-equal timing-closed and final databases. The SRAM, power and IR figures are estimates as above:

| target | required | measured | source | state |
|---|---|---|---|---|
| core clock | 1.3 GHz (769.2 ps) at SS, 25 ps uncertainty, 5% OCV | setup +5.038 ps (SRAM read to the aligner, an estimate) | `signoff run signoff/osoyoos_me_1300.toml`, slack | closed |
| hold, SS and FF | no violation | +29.6 ps at SS, +3.189 ps at FF; shift the same | `signoff run`, slack | closed |
| configuration clock, scan shift | 250 MHz with 120 ps; 100 MHz | met; shift setup +334.6 ps | `signoff run`, slack | closed |
| north and register port budgets | 380 ps in, 340 ps out, 1.6 ns, in picoseconds | met, port registers within 8.9 ps of the mean (limit 38.5); budgets equal to release 1.2's views | `signoff run`, slack and clocks; `make grade-compare-views` | closed |
| outline, pins, pin order | release 1.2's | pin table byte-equal, LEF pins and obstructions equal, outline 181.764 x 130.68 um | `make grade-compare-views`; `signoff run`, placement | closed |
| function | release 1.1's, bit-exact | 12 runs at 769.2 ps, 70 cycles a block, step gap 12; gate-level runs on the synthesized and routed netlists | `signoff run`, bench and gatesim | closed |
| cells and utilization | about 50,000; 54% start in the fixed outline, 65% ceiling | 45,888 synthesized, 54,143 routed; 54.6% at floorplan, 61.6% routed | `signoff run`, size; `make grade-check-util` | closed |
| SLVT share | at most 35% | 2.1% (1,133 cells); 15,742 LVT, 37,268 RVT | `make grade-check-util` | closed |
| leakage | standard cells at SS at most release 1.1's 0.619 mW | 0.370 mW at SS, 0.041 at TT, 0.025 at FF (0.695 mW before the swap) | `make grade-check-leakage` | closed |
| stage balance | within 153.8 ps | 50.3 ps spread | `make grade-check-stages` | closed |
| lane-register fanout | at most 24 sinks | 24 | `make grade-check-fanout` | closed |
| full scan, reset | 8 chains equal to the record; no unknown control output | 0 mismatches, 1109/1110/1109/1110/1109/1110/1110/184; 0 unknown | `make grade-check-scan`, `grade-check-reset` | closed |
| static IR drop | 3% per rail | 0.92% VDD, 0.86% VSS at 60.51 mW | `signoff run`, ir | closed |
| clock tree | slew and port skew | 26.9 ps at TT (limit 60), mean insertion 328 ps at SS | `signoff run`, clocks | closed |
| DRC, LVS, equivalence, routing | clean, M1 to M7 | all pass | `signoff run` | closed |
| coverage, mutants | 90%; 85% and 70% | 100% and 100%; 29 of 30, 20 of 20 | `signoff run` | closed |
| hand-off views | committed equal built | `grade_1300/views/` | `signoff run`, rebuilt | closed |
| clean run | `make signoff` from an export builds and signs off 1.0, 1.1, 1.2 and 2.0 | `make -j2 signoff` from an export of ff45727: all four SIGNOFF PASS, locks compared, views rebuilt equal, every own check passing, record equal; 3 h 48 min, largest process 25.2 GB, lowest free memory 5 GB of 47 | `runs/grade_1300.rst`, Clean run of all four releases | closed |

Releases 1.3 and 2.1, the register-port mend, from `make signoff-port-1188` and `make signoff-port-1300` with `SIGNOFF_FLAGS=--record` on the working build of commit 6f842a8 (`runs/register_port.rst`); every other row of the tables above holds for release 1.3 as for release 1.2 and for release 2.1 as for release 2.0, with the own checks passing on each database. SRAM, power and IR figures are estimates as above:

| target | required | release 1.3 | release 2.1 | source | state |
|---|---|---|---|---|---|
| register port after a core reset | `core_reset_seen` set once for each core reset, a W1C holding until the next; reads during the power-up core reset 0 | bench passes on the mended copy; fails on release 1.1's copy in `reset_core`, `reset_cfg` and `registers +cfg_first` | the same bench at 769.2 ps passes | `signoff run`, bench and gatesim; `runs/register_port.rst` | closed |
| equivalence | layout equal to the mended RTL | `equiv` and `rtl` pass | `equiv` and `rtl` pass | `signoff run`, equiv and rtl | closed |
| core clock | setup at SS | +5.934 ps (release 1.2: +6.026) | +5.013 ps (release 2.0: +5.038) | `signoff run`, slack | closed |
| hold, SS and FF | no violation | +26.6 ps at SS, +5.225 ps at FF | +30.6 ps at SS, +2.169 ps at FF (release 2.0: +3.189), a scan-input path into `u_fill` | `signoff run`, slack | closed |
| frozen base | release 1.2's or 2.0's ports, pins, pin order, outline, placement and clock tree | 0 changes beyond the 7 listed removed cells | 0 changes beyond the 7 listed removed cells | `signoff run`, frozen | closed |
| size of the ECO | at most 12 cells added, 16 removed, 0 moved, 0 resized, 112 nets rerouted, from the gate count of the change (`doc/plan.rst`, Register-port change) | 4, 7, 0, 0, 48 | 5, 7, 0, 0, 85 | `signoff run`, goals | closed |
| scan | 8 chains equal to the record | chain 7 of 182 registers (184 before), 0 mismatches | chain 7 of 182 registers (184 before), 0 mismatches | `make port-check-1188-scan`, `-1300-scan` | closed |
| leakage | release 1.2's and 2.0's aims | 0.2515 mW at SS (ceiling 0.310) | 0.3696 mW at SS (ceiling 0.619) | `make port-check-1188-leakage`, `-1300-leakage` | closed |
| power | workload at TT | 55.88 mW | 60.51 mW | `signoff run`, power | closed |
| coverage, mutants | 90%; 85% and 70% | 100% and 100%; 30 of 30, 20 of 20 | 100% and 100%; 30 of 30, 20 of 20 | `signoff run` | closed |
| hand-off views | committed equal built | `eco/register_port/views_1188/`; LEF and pin table byte-equal to release 1.2's | `eco/register_port/views_1300/`; LEF and pin table byte-equal to release 2.0's | `signoff run`, rebuilt | closed |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | `signoff run signoff/osoyoos_me_port.toml`, `signoff/osoyoos_me_port_1300.toml` | closed |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the model and the cycle model, the full RTL at CAND_ROWS = 3, the testbench with twelve runs, coverage and mutants, constraints for both modes, the flow from synthesis to GDS with its timing ECO stage, the functional ECO of release 1.1 on the routed release 1.0 (`eco/clamp_flags/`), the leakage recovery of release 1.2 on the routed release 1.1 (`eco/leakage_recovery/`) with its repair sessions and its own sign-off, the hand-off views of every release, their integrator read (`make check-views`) for releases 1.0 to 1.2, the integration notes with releases 1.3 and 2.1 as the hand-off parts, the 1.3 GHz grade, release 2.0 (`grade_1300/`), from the measurements and plan to its sign-off, views and own checks, and the clean run that builds and signs off releases 1.0, 1.1, 1.2 and 2.0 from one export, the register-port mend of releases 1.3 and 2.1 (`eco/register_port/`) with its bench tests, patch, route, views and sign-off of each part, and the interface's wording of the rate, fill, handshake, register and reset rules (`doc/interface.rst`).

Open:

- Releases 1.3 and 2.1 were built and signed off in the working build of commit 6f842a8, from an empty build folder, and not yet by a clean `make signoff` from an export; release 1.3's `--release` on that build gave SIGNOFF PASS, 32 passed, record compared, 7 of 7 faults caught, and release 2.1's SIGNOFF PASS, 32 passed, record compared, 7 of 7 faults caught. `make signoff` now builds and signs off them after releases 1.2 and 2.0, and in `make -j2 signoff` their routes wait for the grade's timing ECO and for each other.
- `ID` still reads 0x4F4D0002 in releases 1.3 and 2.1, as in releases 1.1 to 2.0, so software cannot tell a mended part from one with the register-port faults by the register alone; the change asked for no new revision.
- The patch of release 1.1 (`eco/clamp_flags/patch.py`, locked) takes any base net of the right value for a new cell's input. On release 2.0 it took the inverted core reset 85 um away, so `eco/register_port/nearest.py` moves such an input to the nearest net of the same signal after the patch (`runs/register_port.rst`). `eco/register_port/prepare.py` repeats the patch's tracing of the scan chains, and `eco/register_port/register_port.mk` the shape of the source recipes of `eco/clamp_flags/eco.mk` and `grade_1300/grade.mk`, since those files are locked or hold a released part.
- `make check-views`, the integrator's read of the committed views, has not been run on the views of releases 2.0, 1.3 and 2.1; their own sign-off compared them with a fresh build (`rebuilt`), and the LEF and pin table of releases 1.3 and 2.1 are byte-equal to those of releases 1.2 and 2.0.
- The new cells of releases 1.3 and 2.1 are LVT, as synthesis maps them, and were not offered to release 1.2's swap.
- The bench of the register-port mend catches a `core_reset_seen` set one snapshot late only in `reset_cfg`, and reads the bit once, not throughout, during the second core reset of `reset_core`.
- The interface gives the sustained rate of 72 cycles a block at 3 or 5 candidate rows. The 5-row figure rests on the cycle model and on a bench run at commit 32ba2ea, before the RTL change of commit 4905439; no record gives a rate at 4 rows, so 4 is not named.

- The detailed route at 8 threads repeated in five of the six routes compared (releases 1.0 and 2.0, each in the working build and two clean runs), but not in release 2.0's own clean run of commit ef2fe2b: that run's routed database has other wires on 281 nets than the working build's, from the router's first iteration, though netlist, placement, clock tree and the global-route database's instances, connections, guides and pin access points are equal. Its figures differed in the fourth digit and its views passed `rebuilt`. The cause is not found (`runs/grade_1300.rst`, Clean run of all four releases).
- Memory in `make -j2 signoff` is tight: with the grade's ECO (25.2 GB) beside release 1.2's sign-off, 5 GB of 47 stayed free. The grade's route waits for release 1.1's timing ECO so that no two detailed routes overlap, and `flow/eco.tcl` stops rather than start its detailed route with less than 24 GB free; run nothing large beside it.
- Release 2.0's leakage recovery reads release 1.2's swap script through `grade_1300/recovery/swap.tcl`, which sets the script's tolerance on endpoints that start under the guard band from 0 to 0.001 ps by a trace on its variable: with none, an endpoint that lost 0.000014 ps with no swapped cell in its reach stopped the swap. Release 1.2's own run is unchanged.
- Release 2.0's SDC (`grade_1300/constraints/`) repeats release 1.0's three constraint files with the period and the crossings' bound changed, since those files are locked as released and set both values themselves. `grade_1300/grade.mk` repeats the shape of the stage recipes of `flow/physical.mk` and `flow/backend.mk` and the views recipe of the earlier releases, for the same reason.
- A mutant survives in release 1.0's `rtl/me_sequencer.sv` line 128, and at line 128 of the patched copy in release 1.1 (bit 3 of a position compared with 224). No reachable input shows it, so it is listed rather than tested (`runs/signoff_run3.rst`).
- The bench list stays at the tool's limit of twelve runs, so the clamp flags are tested inside the existing runs (`window_edge` gained three windows in the test patch).
- The Liberty models carry no derate, because the model writer ignores them, so hold through a model reads a few picoseconds better than the block's own timing (`runs/views.rst`).
- The SDC views of release 1.1 are not byte-equal to release 1.0's. Their clock references moved by 0.06 ps (`clk`) and 0.31 ps (`cfg_clk`) at SS, because the new sinks and rerouted leaf wires moved the mean clock arrival that the port budgets are counted from (`runs/eco_clamp.rst`).
- The patch's cones were chosen by comparing the two netlists over random inputs. That choice is not a proof; the proof that the patched layout equals the 1.1 netlist and RTL is sign-off's `equiv` and `rtl` in the ECO's configuration.
- The lock check of the ECO's configuration compares the locked files but has no locked limits file of its own name to require. It includes `signoff/osoyoos_me.limits.toml`, the same locked file as release 1.0.
- Release 1.2: one hold path from a scan input falls under the 10 ps guard band at FF, `scan_in[6]` to `u_search.g_lane[8].u_lane.magnitude[16]_reg/SI` at 8.843 ps in func mode (10.056 ps in release 1.1), and is listed in `signoff/pending`, which `make leakage-report` reads. Its own cells and delays are unchanged: the SDC counts the scan-input budget from the register whose clock arrival is nearest the mean, and after the swap that is a register whose clock arrives 1.2 ps earlier, while the mean moved by 0.04 ps. The repair sessions found no swap back that mends it. Sign-off's hold there is still above release 1.1's worst +5.148 ps.
- Release 1.2's swap sessions time two corners in one session, which is within 0.32 ps of sign-off on release 1.1 but cannot re-pick the port budgets' reference register; the repair sessions that follow time one mode at one corner, as sign-off does. The judgement of record is `make leakage-report`, one session for each mode and corner as sign-off runs them.
- Release 1.2's SDC views are not byte-equal to release 1.1's, as the issue's comparison asked: the clock references moved by at most 0.05 ps and the `cfg_clk` reference is another register (`make leakage-compare-views`).
- The swap's lists and the final netlist of the clean run are byte-equal to the working build's, and its databases equal in every instance and wire. The swap tries single cells only for the 2,000 leakiest left after the rounds (1,591 kept), since each trial takes about a tenth of a second. The leakage figures are OpenSTA's, weighted by state with the default activity; a side calculation from the kit's average leakage gave about 40% more for combinational cells. Decaps keep LVT masters, since the kit gives them no Liberty view and so no leakage figure. `make signoff` signs release 1.2 off after release 1.1 and before release 1.0.
- Release 1.2's make file, `eco/leakage_recovery/leakage.mk`, repeats the views recipe and the logged step of `eco/clamp_flags/eco.mk` and `flow/backend.mk`, which are locked as released.
- The ECO's make file repeats two short recipes of `flow/backend.mk` (the logged step and the sign-off step) and keeps its own copy of the detailed-route handling of `flow/eco.tcl` (`eco/clamp_flags/detail_route.tcl`), since `flow/` must stay as release 1.0 has it.

RTL freeze: the RTL was frozen at commit 1aae354 and changed once, at commit 4905439, for cases 8 and 10 of the second design review (`doc/design_review.rst`). The RTL, bench, constraints and flow scripts of release 1.0 (commit 940a2e4) are held unchanged in `rtl/`, `tb/`, `constraints/` and `flow/`, so that `make` rebuilds the database that the texture unit has placed. Release 1.1's change, the clamp flags in result bits 44 and 45 and ID revision 2, lives in `eco/clamp_flags/` as an RTL patch and a test patch, because the frame interpolator that consumes the vectors must know when a vector is not a refinement of its predictor (`doc/interface.rst`, Result). The outline has been fixed at 181.764 x 130.68 um since the first change.

## Releases

| release | built by | sign-off configuration | hand-off views | clean run | result |
|---|---|---|---|---|---|
| 2.1 (1.3 GHz grade with the register-port mend, hand-off for the faster bin) | `make port-1300`: the mended copy synthesized with the grade's settings, `eco/register_port/prepare.py`, release 1.1's patch, `eco/register_port/nearest.py`, release 1.1's route and the flow's timing ECO, finish and views on release 2.0's `build/grade_1300/recovery/6_final.odb`, in `build/register_port/1300` | `signoff/osoyoos_me_port_1300.toml` (locked `osoyoos_me_1300.limits.toml`, design file `eco/register_port/design_1300.json`), with `[frozen]` on release 2.0 and goals on the size of the change | `eco/register_port/views_1300/` | not yet | SIGNOFF PASS, 31 passed, lock compared, `[frozen]` and goals met, every own check passing, in the working build of 6f842a8; `--release`: SIGNOFF PASS, 32 passed, record compared, 7 of 7 faults caught |
| 1.3 (hand-off at 1.188 GHz) | `make port-1188`: the same on release 1.2's `build/leakage_recovery/6_final.odb`, with release 1.0's settings, in `build/register_port/1188` | `signoff/osoyoos_me_port.toml` (locked `osoyoos_me.limits.toml`, design file `eco/register_port/design.json`), with `[frozen]` on release 1.2 and goals on the size of the change | `eco/register_port/views_1188/` | not yet | SIGNOFF PASS, 31 passed, lock compared, `[frozen]` and goals met, every own check passing, in the working build of 6f842a8; `--release`: SIGNOFF PASS, 32 passed, record compared, 7 of 7 faults caught |
| 2.0 (1.3 GHz grade, superseded by 2.1) | `make grade-out`: release 1.1's patched copy synthesized with the grade's ABC script, `flow/` from floorplan to timing ECO in `build/grade_1300`, release 1.2's swap (`make grade-recovery`), then `flow/finish.tcl` into `build/grade_1300/recovery` | `signoff/osoyoos_me_1300.toml` (locked `osoyoos_me_1300.limits.toml`, design file `grade_1300/design.json`) | `grade_1300/views/` | `make -j2 signoff SIGNOFF_FLAGS=--record` from an export of ff45727 without history, 2026-12-24 (`runs/grade_1300.rst`, Clean run of all four releases): SIGNOFF PASS, 30 passed, record equal; before it the grade's own `make signoff-grade` from an export of ef2fe2b | SIGNOFF PASS, 30 passed, lock compared, every own check passing, in the working build of ef2fe2b and the clean run of ff45727; `--release` on the clean run of ff45727: SIGNOFF PASS, 31 passed, record compared, 7 of 7 faults caught |
| 1.2 (superseded by 1.3) | `make leakage-finish`: `eco/leakage_recovery/swap.tcl` on release 1.1's `build/clamp_flags/6_final.odb`, then `flow/finish.tcl` | `signoff/osoyoos_me_leakage.toml`, with `[frozen]` on release 1.1 and goals on the size of the change, slack and power | `eco/leakage_recovery/views/` | the clean run of ff45727 (record equal), as that of 1a3624b before it (`runs/leakage_recovery.rst`) | SIGNOFF PASS, 31 passed, lock compared, `[frozen]` and goals met, own checks passing; `make leakage-report` OPEN with 1 listed endpoint; `--release`: SIGNOFF PASS, 32 passed, record compared, 6 of 6 faults caught |
| 1.1 | `make clamp-finish`: the patches of `eco/clamp_flags/` applied to a copy in `build/clamp_flags/src`, synthesized, and patched into release 1.0's `build/flow/6_final.odb` | `signoff/osoyoos_me_clamp.toml`, with `[frozen]` on release 1.0 and goals on the size of the change | `eco/clamp_flags/views/` | the clean run of ff45727 (record equal), as those of 1a3624b and 19e4c6e before it (`runs/eco_layout.rst`) | SIGNOFF PASS, 31 passed, lock compared, `[frozen]` and goals met, every own check passing; database equal to ab1a4ac's in the run of 19e4c6e (not compared in the run of 1a3624b); `--release` on the run of 1a3624b: SIGNOFF PASS, 32 passed, record compared, 8 of 8 faults caught |
| 1.0 | `make finish` from `rtl/` and `flow/` | `signoff/osoyoos_me.toml` | `views/` | the same run | SIGNOFF PASS, 30 passed, lock compared, every own check passing; figures equal to its record (`runs/release.rst`); `--release` on the clean run of 1a3624b: SIGNOFF PASS, 31 passed, record compared, 7 of 7 faults caught |

No release needs the repository's history. `make signoff` builds release 1.0, its views, the patched copy and release 1.1 with its views, release 1.2 and its views, and release 2.0 with its views, signs off release 1.1, then release 1.2, then release 2.0, then release 1.0, builds and signs off releases 1.3 and 2.1 from releases 1.2 and 2.0, and runs the own checks on each database. `make -j2 signoff` runs release 2.0's chain beside the 1.x chain, with its route held until release 1.1's timing ECO, so that no two detailed routes share the machine's 48 GB (3 h 48 min in the run of ff45727). A failure in release 1.1's sign-off stops the run before release 1.0's; `make signoff -o signoff-clamp` judges release 1.0 alone. Release 1.1's database equals, instance for instance and wire for wire, the one signed off earlier at commit ab1a4ac (`runs/eco_clamp.rst`), and its views equal those committed then.

## Use

The tools are those of the machine: the `signoff` command (the project's sign-off, required), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU patch, Python 3 with pytest and numpy, and ImageMagick for the small pictures in `runs/`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the model's tests, the four-state reset check, `signoff run signoff/osoyoos_me.toml --only lock,design,bench,coverage,mutants`, the patched copy's model tests and `signoff run signoff/osoyoos_me_clamp.toml --only lock,design,bench`, `signoff run signoff/osoyoos_me_leakage.toml --only lock`, the self-tests of release 1.2's timing and Liberty comparisons, release 2.0's `signoff run signoff/osoyoos_me_1300.toml --only lock,design,bench` (`make grade-function`, the bench at 769.2 ps) and the self-test of its view comparison, `signoff run --only lock,design,bench` of releases 1.3 and 2.1 on the mended copy (`make port-function`), the flow through global placement (`make place`), `signoff run --early` on the placed database, the own checks' self-tests, `make check-leakage-placed-selftest` (check-leakage on the placed database, which must fail its ceiling), and the floorplan and scan check with its self-test. It took 15 minutes on a clean clone of commit 2157fb3. `bash .ci/run` installs what is missing and calls it.

Release 1.0 in `build/flow`: `make synth`, `make floorplan`, `make pdn`, `make place`, `make repair`, `make report-placed`, `make cts`, `make route`, `make eco`, `make gds`, `make views`, `make views-commit` (copies the small views to `views/`), `make layout-png` and `make runs/layout.png`.

Release 1.1 in `build/clamp_flags`: `make clamp-source` (the patched copy), `clamp-synth`, `clamp-patch`, `clamp-route`, `clamp-timing`, `clamp-finish`, `clamp-views`, `clamp-views-commit` (to `eco/clamp_flags/views/`), `clamp-report` (timing of the patch's paths), `clamp-pictures` (`runs/patch.png`), `clamp-test-model` and `clamp-function` (what CI runs on the copy), and `signoff-clamp`.

Release 1.2 in `build/leakage_recovery`: `make leakage-swap` (the swap, after timing release 1.1 in each mode and corner, then the repair sessions), `leakage-finish`, `leakage-views`, `leakage-views-commit` (to `eco/leakage_recovery/views/`), `leakage-report` (both releases' endpoints against the guard band), `leakage-compare-db` (places, wires and masters against release 1.1, with a `-selftest`), `leakage-compare-views` (the views against release 1.1's; `compare-lib-selftest`), `leakage-analysis` (the reach at each corner and the guard band against release 1.1's sign-off run), `leakage-vt-layers` (the threshold-voltage rules of the kit), `leakage-pictures` (`runs/flavors.png`) and `signoff-leakage`.

Release 2.0 in `build/grade_1300`: `make grade-source` (release 1.1's copy), `grade-synth`, `grade-floorplan`, `grade-place`, `grade-repair`, `grade-report` (placed timing), `grade-cts`, `grade-route`, `grade-eco`, `grade-finish`, `grade-recovery` (release 1.2's swap and repair on the grade), `grade-out` (the final database in `build/grade_1300/recovery`), `grade-views`, `grade-views-commit` (to `grade_1300/views/`), `grade-compare-views` (against release 1.2's views, with a `-selftest`), `grade-measure` (release 1.2 timed at 769.2 ps and what SLVT buys), `grade-picture` (`runs/grade_1300.png`), `grade-check-reset`, `-scan`, `-util`, `-fanout`, `-stages` and `-leakage` (the own checks on the grade's database, period and aim; `grade-checks` runs all), `grade-function` (what CI runs) and `signoff-grade`.

Releases 1.3 and 2.1 in `build/register_port`: `make port-source` (release 1.1's copy with the patches of `eco/register_port/`), then for each part, 1188 (release 1.3, from release 1.2) and 1300 (release 2.1, from release 2.0), `make port-1188` or `port-1300` (synthesis of the copy, `eco/register_port/prepare.py`, release 1.1's patch and route, the timing ECO, finish and views in `build/register_port/1188` or `1300`), `port-views-commit-1188` or `-1300` (to `eco/register_port/views_1188/` or `views_1300/`), `port-check-1188-reset`, `-scan`, `-util`, `-fanout`, `-stages` and `-leakage` (likewise for 1300; `port-checks-1188` runs all), `signoff-port-1188` and `signoff-port-1300`, and `port-function` (what CI runs).

Sign-off: `make signoff` (every release from a clean checkout, outside CI; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `make -j2 signoff` runs release 2.0's chain beside the 1.x chain, with the grade's route held until release 1.1's timing ECO is done so that no two stages of about 24 GB overlap; 3 h 48 min from an export of ff45727). The release bars are `signoff run signoff/osoyoos_me.toml --release`, `signoff run signoff/osoyoos_me_clamp.toml --release` `signoff run signoff/osoyoos_me_leakage.toml --release` and `signoff run signoff/osoyoos_me_1300.toml --release`, and `signoff run signoff/osoyoos_me_port.toml --release` and `signoff run signoff/osoyoos_me_port_1300.toml --release` for releases 1.3 and 2.1.

Checks: `make check-views` and `check-views-selftest` read the committed views as the integrator does, and the project's own checks are `make check-reset check-scan check-util check-patch check-fanout check-stages check-leakage`. `CHECK_ODB=` names the database, `CHECK_CHAINS=` its chain record (placement's by default) and `CHECK_COPY=` a project copy whose RTL check-reset reads. Each but check-patch has a `-selftest` that must fail on a bad input, and check-patch's bad input is a planted fault. `check-leakage-selftest` runs on release 1.1's routed database, so CI runs `check-leakage-placed-selftest` on the placed database instead. Stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file, and the SRAM simulation model |
| `tb/` | top-level testbench of release 1.0 and the clock-gate model for the project's own simulations |
| `model/` | bit-exact search model, cycle model and their tests, as of release 1.0 |
| `tests/` | case generator and the generated cases of release 1.0, bad inputs for the own checks, and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis and OpenROAD stages of release 1.0, pin order, floorplan check |
| `grade_1300/` | release 2.0, the 1.3 GHz grade: its make file, SDC by mode, design file, measurement and view-comparison scripts, the wrapper of release 1.2's swap, and release 2.0's committed views |
| `eco/leakage_recovery/` | release 1.2: the swap, timing, comparison, analysis and picture scripts, and release 1.2's committed views |
| `eco/register_port/` | releases 1.3 and 2.1: the RTL and test patches of the register-port mend, the design files of the mended copy, the base preparation script, the make file, and both releases' committed views |
| `eco/clamp_flags/` | release 1.1: the RTL and test patches, the design file of the patched copy, the patch, route, report and picture scripts, and release 1.1's committed views |
| `signoff/` | sign-off configurations of the releases, locked limits, planted faults, own checks, the pending list |
| `views/` | committed hand-off views of release 1.0 (LEF, Liberty, SDC, pin table), generated by `make views` |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table, run records, the layout picture, the patch picture and the flavor picture |
