1.3 GHz grade, release 2.0
==========================

Release 2.0 is release 1.1's function built from synthesis at a 769.2 ps core clock, in the outline, SRAM places and pins of release 1.2. This record has the measurements that the plan (``doc/plan.rst``, 1.3 GHz grade) rests on, then each stage of the build as it ran. Timing is at SS with the SRAM derate, 5% OCV and the grade's func SDC (``grade_1300/constraints/``) unless a line says otherwise. Figures that involve an SRAM path rest on its typical-only view and are estimates.

Release 1.2 at 769.2 ps
-----------------------

``make grade-measure`` (``grade_1300/measure.py``) on commit b866be3: release 1.2's routed database ``build/leakage_recovery/6_final.odb`` with the SPEF of its hand-off views and the grade's SDC, in one OpenSTA session at SS with propagated clocks. Each failing endpoint is put in a class by its worst path: the SRAM read (the path starts at an SRAM), the north ports, the pipeline stages of ``make check-stages`` by the capturing register, the step loop's sequencer, and otherwise the unit of the capturing register::

   worst setup slack -66.5 ps, total negative slack -87048 ps, 2402 failing endpoints

   class                                worst     <-100 -100..-50  -50..-25  -25..-10    -10..0     all
   stage 1 read and align               -66.5         0        64        12         0         0      76
   stage 3 vertical and round           -62.5         0       200       185        88        54     527
   stage 5 row sum                      -62.5         0        41        18         6         2      67
   SRAM read                            -62.4         0        99        17         0         0     116
   stage 2 horizontal                   -62.4         0        56        33        10        10     109
   stage 6 accumulate                   -62.4         0        39        31         7        10      87
   stage 8 argmin fours                 -62.2         0        24        12         0         0      36
   u_counters                           -62.2         0        12        11         3         1      27
   stage 7 argmin pairs                 -62.1         0        54        47        12         2     115
   stage 10 merge                       -62.0         0        15        20         3         3      41
   north inputs                         -61.9         0        13        35         2         1      51
   u_fill                               -61.8         0         2        14        24        35      75
   stage 4 absolute difference          -61.0         0        43       522       125        72     762
   step loop: sequencer                 -59.2         0         5        26        17         7      55
   u_issue                              -58.8         0         1         0         0         0       1
   stage 9 argmin last                  -58.7         0         1         7         2         5      15
   u_result_queue                       -55.9         0         3         4         1         0       8
   u_ref_buffer                         -45.9         0         0        77        90        67     234
   all                                  -66.5         0       672      1071       390       269    2402

Release 1.2 met 841.7 ps with +6.0 ps, and the period is 72.5 ps shorter, so every class that was closed against the old period lands near -62 ps: the repair left a wall of paths just above zero in every stage. No endpoint is worse than -100 ps. Stage 1's 76 endpoints and the SRAM read class are the same paths, SRAM to span register, split by whether the worst path starts at the SRAM or at the buffer select. The paths that the SRAM and the ports take, failing or not::

   paths                              worst slack ps  end point
   SRAM address and control in                  91.4  u_window.u_win0_left.u_ram/addr_in[0]
   SRAM read out                               -62.4  u_search.u_aligner.span[27]_reg/D
   north inputs (380 ps outside)               -61.9  u_result_queue.result_data[8]_reg/D
   north outputs (340 ps outside)              103.0  fill_ready
   register port (1600 ps outside)            1684.6  u_regs.csr_rdata[19]_reg/D

The north input paths keep 380 ps outside, so inside they lose the whole 72.5 ps; the outputs keep 103 ps. The SRAM's inputs have 91 ps to spare while its read side fails by 62 ps, so a later SRAM clock would move slack from one to the other. The step loop (argmin, merge, centre and address) fails by at most 59 ps at the sequencer's gap counter, and its SRAM address end has 91 ps.

The stage budget, from the worst stage 4 path of that session (``build/grade_1300/measure/paths.txt``): the launch clock reaches the register at 358.7 ps late, the capture clock at 304.5 ps early, and the clock reconvergence pessimism removal gives 23.7 ps back, so skew and OCV cost 30.5 ps; uncertainty 25 ps, setup 19.5 ps and the RVT scan flop's clock-to-output 152.6 ps at 10.9 fF take the rest down to 541 ps of logic and wire. The tree of release 1.2 runs 284.7 to 374.2 ps from the clk pin at SS (``clocks.txt``).

What SLVT buys
--------------

In the same session, the cells of each class's failing paths (the worst path of each endpoint) went to their SLVT twins, class after class from the worst, with incremental timing after each class. Nothing was written back::

   leakage at SS before: 0.7671 mW (state-weighted, report_power)
   class                               fail  closed  left worst after  cells all cells  leak mW
   stage 1 read and align                76       6    70       -49.7    702       703   0.0441
   stage 3 vertical and round           527     478    49       -47.4   3519      4278   0.2871
   stage 5 row sum                       67      24    43       -45.8    486      4856   0.3209
   SRAM read                            116       8   108       -44.9    924      5780   0.3798
   stage 2 horizontal                   109      99    10       -16.3    680      6465   0.4237
   stage 6 accumulate                    87      87     0         0.0    404      6869   0.4593
   stage 8 argmin fours                  36      13    23       -19.7    155      7039   0.4694
   u_counters                            27      27     0         0.0    146      7219   0.4792
   stage 7 argmin pairs                 115     115     0         0.0    446      7665   0.5113
   stage 10 merge                        41      41     0         0.0    207      7872   0.5256
   north inputs                          51      21    30       -15.3    162      8034   0.5391
   u_fill                                75      75     0         0.0    245      8279   0.5591
   stage 4 absolute difference          762     762     0         0.0   2491     10770   0.7724
   step loop: sequencer                  55      55     0         0.0    235     11005   0.7893
   u_issue                                1       1     0         0.0     13     11018   0.7901
   stage 9 argmin last                   15      15     0         0.0     52     11070   0.7937
   u_result_queue                         8       8     0         0.0     24     11094   0.7953
   u_ref_buffer                         234     234     0         0.0    574     11668   0.8532

   after every class: worst setup slack -47.5 ps, 302 failing endpoints, 11668 path cells visited, leakage at SS 1.6203 mW
     left stage 3 vertical and round           -47.5    49
     left SRAM read                            -44.9   169
     left stage 5 row sum                      -37.1    30
     left stage 2 horizontal                   -16.3    10
     left north inputs                         -15.3    30
     left stage 8 argmin fours                 -14.4    14

``cells`` is the cells that the class swapped, ``all cells`` the cells of every path visited so far, and ``leak mW`` the rise over the start. The leakage here is ``report_power``'s for the whole block, SRAMs included, so only the rise compares with ``make check-leakage``. SLVT alone closes 2,100 of the 2,402 endpoints, for 11,668 cells (22% of the logic cells, under the 35% ceiling) and 0.85 mW more leakage at SS, more than the whole aim of 0.619 mW. The 302 it leaves are the SRAM read (the SRAM's own 305 ps derated access stays), the vertical interpolation and the row sum, where the paths are too long for any flavor, and 30 north inputs. VT alone is therefore neither enough nor affordable; the rest is for synthesis at the new target, placement-aware repair and the clock tree.

Synthesis at 769.2 ps
---------------------

Release 1.0's ABC script gives a byte-equal netlist at the grade's delay target of 654 ps as at its own 725 ps: ABC's estimate is 779.3 ps either way, and the critical path is a chain of 19 OR gates, which the choice mapper does not rebalance. Six scripts were synthesized side by side from release 1.1's copy in a scratch folder (``build/grade_abc``, not kept), with the ABC estimate and cell area that each gave:

.. list-table::
   :header-rows: 1

   * - ABC script between ``dretime;strash;&get,-n;`` and ``&put;buffer;upsize;dnsize``
     - ABC delay (ps)
     - cell area (um2)
   * - release 1.0's: ``&dch,-f;&nf``
     - 779.3
     - 6,227.0
   * - ``&dch,-f;&if,-g;&syn2;&dch,-f;&nf``
     - 763.9
     - 6,511.2
   * - ``&st;&if,-g;&synch2;&nf`` (the grade's)
     - 696.3
     - 6,386.0
   * - ``&st;&if,-g;&st;&if,-g;&syn2;&dch,-f;&nf``
     - 724.4
     - 6,562.5
   * - ``&st;&if,-g;&synch2;&if,-g;&synch2;&nf``
     - 742.7
     - 6,585.8
   * - ``&st;&if,-g;&synch2;&dch,-f;&nf``
     - 744.0
     - 6,536.0

SOP balancing (``&if -g``) with delay-aware resynthesis (``&synch2``) ahead of the mapper cuts the OR chain to 13 gates. ``make grade-synth`` maps with it (``GRADE_ABC_SCRIPT`` in ``grade_1300/grade.mk``): 45,888 cells, 7,663 flops, 6,386.0 um2, 2.6% over release 1.1's netlist.

Placement judgement
-------------------

Both netlists went through the release's own floorplan, power grid, placement, cloning, scan stitching and repair (``flow/``, unchanged) at the grade's SDC, and ``make grade-report`` timed each at SS with ideal clocks, estimated parasitics, scan flops, clock gates, OCV and uncertainty:

.. list-table::
   :header-rows: 1

   * - netlist
     - WNS (ps)
     - TNS (ps)
     - failing
     - cells
     - SLVT
     - area (um2)
   * - release 1.0's ABC script
     - -6.0
     - -13.4
     - 4
     - 50,145
     - 1,440 (2.9%)
     - 13,600 (59%)
   * - the grade's ABC script
     - +4.0
     - 0.0
     - 0
     - 49,238
     - 859 (1.7%)
     - 13,657 (59%)

Both are within 5% of the period (38 ps); the grade's script closes placed timing with 581 fewer SLVT cells, so it is the one built on. Its stages at placement, arrival at the capturing register from the clock edge::

   stage  arrival_ps  slack_ps  endpoint
   1           716.3       4.0  u_search.u_aligner.span[75]_reg/D
   2           699.5      10.9  u_search.u_interp.g_blend[2].g_sample[2].lower[8]_reg/D
   3           709.6      11.6  u_search.u_interp.pixels[815]_reg/D
   4           684.6      36.8  u_search.u_ref_rows.ref_rows[140]_reg/D
   5           699.7       8.0  u_search.g_lane[3].u_lane.row_sum[10]_reg/D
   6           679.3      36.5  u_search.g_lane[3].u_lane.total1[13]_reg/D
   7-9         706.4       5.7  u_search.u_argmin.second_key[14]_reg/D
   10          654.2      61.4  u_search.u_merge.parked_x[15]_reg/D
   11          496.9     224.2  u_search.u_sequencer.rd_row[0]_reg/D
   spread over stages 1 to 10: 62.1 ps, limit 168 ps

The step loop's last stages (merge and the sequencer's address) keep 61 and 224 ps, so no stage needs retiming and the pipeline and cycle counts stay release 1.1's. The report's own spread line still names release 1.0's 168 ps limit; the grade's is 153.8 ps and ``make grade-check-stages`` applies it.

Clock tree
----------

``make grade-cts`` (``flow/cts.tcl``, unchanged): the trunk and tree of release 1.0's script, the SRAM clocks from the nearest leaf net, and repair after the tree::

   cts: after the tree slow setup wns -19.6 tns -715.5, hold wns -53.2 tns -561.6 ps
   cts: after the tree fast setup wns 162.2 tns 0.0, hold wns -37.1 tns -4439.3 ps
   cts: after repair slow setup wns -0.5 tns -1.2, hold wns 18.1 tns 0.0 ps
   cts: after repair fast setup wns 162.4 tns 0.0, hold wns 8.1 tns 0.0 ps
   cts: clk slow mean latency 340.9 ps, spread 27.0 ps (328.3 to 355.2), 358 registers on port paths within 10.6 ps of the mean
   cts: clk fast mean latency 206.7 ps, spread 24.0 ps (198.8 to 222.7), 358 registers on port paths within 4.2 ps of the mean

The mean insertion delay is 341 ps at SS against the 330 ps that the plan budgets; timing was within 1 ps of closure after the tree, so routing started.

Route
-----

``make grade-route`` (``flow/route.tcl``, unchanged): global route with no overflow on any layer (M2 49.9%, M3 41.7%, M4 38.4% of capacity, 500,058 um of wire), electrical and setup repair on the global routes, then detailed route, in 33.5 minutes at 8 threads with a peak of 23.4 GB::

   route: after global route slow setup wns -29.5 tns -1930.1, hold wns 18.7 tns 0.0 ps
   route: after global route fast setup wns 180.7 tns 0.0, hold wns 0.7 tns 0.0 ps
   route: after repair slow setup wns -0.2 tns -0.2, hold wns 20.5 tns 0.0 ps
   route: after repair fast setup wns 185.6 tns 0.0, hold wns 9.7 tns 0.0 ps
   route: clk slow mean latency 349.5 ps, spread 32.1 ps (333.8 to 365.9), 358 registers on port paths within 10.7 ps of the mean
   route: 0 pins over 73% of a slew or capacitance limit at slow
   route: 0 violations after detailed route

Timing ECO
----------

``make grade-eco`` (``flow/eco.tcl``, unchanged) on extracted parasitics: one cell resized, seven nets routed again, 0 violations after detailed route, in 22.4 minutes with a peak of 24.7 GB::

   eco: before, func setup at SS wns 3.5 tns 0.0 ps, hold at FF wns 3.9 ps
   eco: sized, func setup at SS wns 5.0 tns 0.0 ps, hold at FF wns 3.9 ps
   eco: 1 cells resized, 0 added, 0 removed, 0 moved, 7 nets to route again
   eco: 0 violations after detailed route
   eco: after, func setup at SS wns 5.0 tns 0.0 ps, hold at FF wns 3.2 ps

Its first start stopped at the script's own memory check before detailed route (``eco: 22.3 GB available, and detailed route needs 24``): the session holds about 22 GB itself when it checks, and the machine had a little less free than the check asks for. The second start, with nothing else running, passed the check.

By class at the timing-closed database, no failing endpoint was left, so no class needed a fix of its own beyond those above: the SRAM read and the north inputs closed at placement with the grade's netlist and the flow's repair, and stayed closed through the tree and routing with the repair after each.

Leakage recovery
----------------

``make grade-recovery``: release 1.2's swap and repair rules (``eco/leakage_recovery/leakage.mk``) with the grade's folder, start database (``build/grade_1300/6_final.odb``), its extracted SPEF and the grade's SDC. Before the swap the standard cells leak 0.6948 mW at SS (``make check-leakage`` on the timing-closed database), above the aim of 0.619 mW.

The first swap session stopped: in its first round, ``u_search.u_aligner.span[21]_reg/D`` at SS, which starts under the 10 ps guard band at 9.186 ps and so may lose nothing, read 0.000014 ps less with no swapped cell in its reach, and release 1.2's script stops when no swap back can mend an endpoint. ``grade_1300/recovery/swap.tcl`` reads release 1.2's script unchanged and sets its tolerance on such endpoints from 0 to 0.001 ps, the step that sign-off rounds slack to. With it::

   swap: 48451 LVT candidates, kept 928 clock tree cells, 23 on reference clock nets, 75015 taps, fill and decaps, 0 without a twin
   swap: func start slow setup 5.04 hold 21.33 ps
   swap: func start fast setup 178.15 hold 3.19 ps
   swap: tolerance 0.001 ps on endpoints that start under the guard band (grade_1300/recovery/swap.tcl)
   swap: 125 scene endpoints start under the guard band of 10 ps
   swap: round 300 ps,  8669 swapped, 1239 swapped back in 4 passes,   7430 in all
   swap: round  14 ps,  1154 swapped, 1150 swapped back in 1 passes,  34038 in all
   swap: single cells, 1243 of 2000 swapped
   swap: func end slow setup 5.04 hold 29.58 ps
   swap: func end fast setup 175.28 hold 3.19 ps
   swap: func session, 33673 cells swapped to RVT
   swap: shift session, 33662 cells swapped to RVT
   swap: round 1 shift_fast: 2 cells swapped back in 1 passes
   swap: repair settled, 33660 cells swapped to RVT

The repair sessions (each mode at each corner, the SDC read afresh) swapped back two cells in the first round and none in the second, and listed no endpoint that they could not mend, so the grade has no pending row. Worst setup and hold slack are unchanged by the swap, +5.04 ps and +3.19 ps.

Sign-off of the working build
-----------------------------

``make signoff-grade SIGNOFF_FLAGS=--record`` on commit ef2fe2b's working build (sign-off 7.9 minutes, 9.0 GB; the own checks 4.4 minutes)::

   PASS  slack        36 of 36 items passed, 164 s
   PASS  clocks       16 of 16 items passed, 462 s
   PASS  electrical   13 of 13 items passed, 160 s
   PASS  ir           2 of 2 items passed, 417 s
   PASS  mutants      2 of 2 items passed, 453 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   figures: bench_cycles_per_block=70 bench_step_gap=12 synth_cells=45888 die_area_um2=23753 core_area_um2=23083 cell_area_um2=7933.9 wire_length_um=4.1436e+05 power_mw=60.51 period_ns=0.7692 setup_slack_ns=0.005038 hold_slack_ns=0.003189 timed_endpoints=34110 exceptions=6 excepted_endpoints=592 max_delays_ns=0.7692
   SIGNOFF PASS osoyoos_me_1300: 30 passed; not applicable: frozen, antenna, levels, record
   check-reset: PASS, 0 X or Z on control outputs in 282 samples after power-up, core reset and register-port reset
   check-scan: PASS, 0 mismatches shifting 80 bits through 8 chains of 1109/1110/1109/1110/1109/1110/1110/184 registers, 0 scan flops off the chains, 0 flops without scan
   check-util: PASS, utilization 61.6% (ceiling 65%), SLVT 2.1% (ceiling 35%)
   check-fanout: PASS, worst fanout 24 sinks past buffers (u_search.stage1_left[3]_reg_clone4), 0 registers over 24
   check-stages: PASS, spread 50.3 ps between stage 3 (1087.7 ps) and stage 9 (1037.3 ps), limit 153.8 ps (20% of 769.2 ps), propagated clocks, parasitics estimated from placement
   check-leakage: PASS, standard-cell leakage 0.3696 mW at SS (ceiling 0.619 mW), block 0.557 mW at TT with the SRAMs' estimate

The worst path of each mode and corner, as sign-off timed them (``slack`` items):

.. list-table::
   :header-rows: 1

   * - check
     - slack (ps)
     - path
   * - setup, func, SS
     - +5.038
     - ``u_window.u_win1_right.u_ram/rd_out[246]`` to ``u_search.u_aligner.span[174]_reg/D`` (SRAM read, an estimate)
   * - setup, func, TT
     - +118.9
     - ``result_ready`` to ``u_result_queue.result_data[10]_reg/D``
   * - setup, func, FF
     - +175.4
     - ``result_ready`` to ``u_result_queue.result_data[10]_reg/D``
   * - hold, func, SS
     - +29.6
     - ``u_search.g_lane[13].u_lane.total0[0]_reg/QN`` to ``u_search.stage7_slot_reg_clone4/SI``
   * - hold, func, TT
     - +16.0
     - ``u_result_queue.position[2][7]_reg/QN`` to ``u_fill.write_data_right[242]_reg/SI``
   * - hold, func, FF
     - +3.189
     - ``u_result_queue.position[2][7]_reg/QN`` to ``u_fill.write_data_right[242]_reg/SI``
   * - setup, shift, SS / TT / FF
     - +334.6 / +449.7 / +515.4
     - ``rst_n`` to ``u_rst_sync.sync_stage1_reg/D`` (the crossing bound of 769.2 ps)
   * - hold, shift, SS / TT / FF
     - +29.6 / +16.0 / +3.189
     - as in func mode

Clock slew at TT is 26.9 ps at most (limit 60); the north port registers lie within 8.9 ps of the mean clock arrival at SS (limit 38.5 ps, 5% of the period). Static IR drop is 0.92% on VDD and 0.86% on VSS at 60.51 mW on the sustained workload at TT, with 3 mW for each SRAM (estimates). 29 of 30 mutants are caught; the survivor is the one set aside at ``me_sequencer.sv`` line 128 in every release.

Leakage by flavor and class
---------------------------

``make check-leakage`` at each corner, OpenSTA's state-weighted figures with the default activity, in mW; the SRAMs' 0.516 mW (typical view, an estimate) is left out. Releases 1.1 and 1.2 from their own final databases and SPEF, release 2.0 before and after the swap:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 SS / TT / FF
     - release 1.2
     - 2.0 timing-closed
     - release 2.0
   * - flops
     - 0.207 / 0.0214 / 0.0117
     - 0.072 / 0.0067 / 0.0038
     - 0.208 / 0.0214 / 0.0117
     - 0.087 / 0.0084 / 0.0047
   * - clock tree
     - 0.042 / 0.0040 / 0.0021
     - 0.042 / 0.0040 / 0.0021
     - 0.042 / 0.0040 / 0.0021
     - 0.042 / 0.0040 / 0.0021
   * - hold buffers
     - 0.003 / 0.0002 / 0.0001
     - 0.003 / 0.0002 / 0.0001
     - 0.003 / 0.0002 / 0.0002
     - 0.003 / 0.0002 / 0.0002
   * - other logic
     - 0.367 / 0.0388 / 0.0213
     - 0.135 / 0.0138 / 0.0089
     - 0.442 / 0.0502 / 0.0285
     - 0.237 / 0.0284 / 0.0177
   * - standard cells
     - 0.619 / 0.0643 / 0.0352
     - 0.251 / 0.0247 / 0.0149
     - 0.695 / 0.0759 / 0.0424
     - 0.370 / 0.0410 / 0.0246
   * - LVT cells
     - 49,336: 0.591 at SS
     - 10,596: 0.160
     - 49,402: 0.601
     - 15,742: 0.220
   * - RVT cells
     - 3,476: 0.006
     - 42,216: 0.070
     - 3,608: 0.006
     - 37,268: 0.062
   * - SLVT cells
     - 347: 0.022
     - 347: 0.022
     - 1,133: 0.088
     - 1,133: 0.088

Release 2.0's standard cells leak 0.370 mW at SS, 60% of release 1.1's and under the aim of 0.619 mW; 1,133 SLVT cells, 2.1% of the logic, hold 0.088 mW of it, four times release 1.1's 347. The swap reached fewer cells than in release 1.2 (33,660 against 38,740), because at the shorter period more paths lie within the guard band.

VT plan against what was reached
--------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - plan (``doc/plan.rst``, 1.3 GHz grade)
     - reached
   * - SLVT cells after routing
     - 1,000 to 2,000 (2 to 4%)
     - 1,133 (2.1%), 859 of them at placement
   * - clock buffers and gates
     - LVT
     - 928 clock tree cells, all LVT
   * - leakage before the swap, SS
     - 0.69 to 0.77 mW
     - 0.695 mW
   * - leakage after the swap, SS / TT / FF
     - 0.30 to 0.40 / 0.03 to 0.04 / 0.02 mW
     - 0.370 / 0.041 / 0.025 mW

Views
-----

``make grade-compare-views`` on the committed views of release 2.0 against release 1.2's::

   compare-views: pin table byte-equal, 507 lines
   compare-views: LEF pins equal, 457 pins
   compare-views: LEF obstructions on M8: equal, 104 shapes
   compare-views: LEF obstructions on M9: equal, 32 shapes
   compare-views: func SDC periods: cfg_clk 4000.0 -> 4000.0 ps, clk 841.7 -> 769.2 ps
   compare-views: func input max on clk for scan_en scan_in[0] scan_in[1] scan_in[2]: 336.68 -> 307.68 ps (40% of the chain's clock period)
   compare-views: func output max on clk for scan_out[0] scan_out[1] scan_out[2] scan: 336.68 -> 307.68 ps (40% of the chain's clock period)
   compare-views: func SDC: 18 of 20 port budgets equal
   compare-views: shift SDC: 12 of 12 port budgets equal
   compare-views: Liberty osoyoos_me_slow.lib: compare-lib: grade_1300/views/osoyoos_me_slow.lib against eco/leakage_recovery/views/osoyoos_me_slow.lib: 3710 of 3748 figures differ
   compare-views: Liberty osoyoos_me_slow.lib: compare-lib: change from -120.987 (fill_ready clk rising_edge) to +79.288 (csr_addr[7] cfg_clk hold_rising), median +0.003
   compare-views: Liberty osoyoos_me_fast.lib: compare-lib: change from -44.120 (result_ready clk setup_rising) to +39.971 (csr_addr[2] cfg_clk hold_rising), median +0.005
   compare-views: PASS, pins, pin table and port budgets equal to release 1.2's

The LEF's obstructions on M1 to M9 are equal shape for shape as well. The north and register port budgets are equal; the scan ports' budgets are 40% of the chain's clock, as in release 1.0's constraints, so they follow the period. Nearly every Liberty figure moved, since every register and wire is new, but the median change is +0.003 ps at SS and +0.005 ps at FF; the largest at SS is ``fill_ready``'s clock-to-output, 121 ps earlier. ``make grade-compare-views-selftest`` gives the script release 1.2's views with the pin table a line short, which it must fail, and it does.

Picture
-------

``runs/grade_1300.png`` (``make runs/grade_1300.png``, release 1.2's flavor picture script on release 2.0): LVT orange, LVT clock tree yellow, SLVT magenta, RVT unmarked. The SLVT cells gather beside the SRAMs on the west and east edges, where the read data meets the aligner, and the LVT cells left after the swap mark the critical logic of the row pipeline between them.

``signoff run signoff/osoyoos_me_1300.toml --release`` then ran on the same working build with its own ``--out``, planting each of the seven faults of ``signoff/osoyoos_me_1300.faults.toml`` in a copy of the project and its build and comparing the record just written::

   PASS  faults       7 of 7 items passed, 418 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS osoyoos_me_1300: 31 passed; not applicable: frozen, antenna, levels

Each own check failed on its planted fault for the reason named: check-reset on the grade's copy with the result queue's written flags unreset, check-scan on a tied scan enable and on a lengthened chain record, check-util on every logic cell in SLVT, check-fanout on a merged clone, check-stages on the argmin's second fold in RVT at the grade's 153.8 ps limit, and check-leakage on every LVT and RVT cell in SLVT at the 0.619 mW aim.

CI (``bash .ci/run`` with ``CI=true`` and an empty ``HOME``) passed on a clean clone of commit 5e0d25e in 15 minutes, beside the clean run below and the ``--release`` run; ``make grade-function`` took 21 s and ``make grade-compare-views-selftest`` under a second.

Clean run of release 2.0
------------------------

``git archive`` wrote commit ef2fe2b (with release 2.0's committed views) into an empty folder with the lock beside it, and ``make signoff-grade SIGNOFF_FLAGS=--record`` ran there on 2026-12-24 from 10:36 to 12:42 UTC, 2 h 5 min with a peak of 25.2 GB, beside the working build's ``--release`` run and a CI run. It built release 1.1's copy and the grade from synthesis to the swap, GDS and views, and signed it off::

   SIGNOFF PASS osoyoos_me_1300: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... power_mw=60.511 period_ns=0.7692 setup_slack_ns=0.005037 hold_slack_ns=0.003189 ...
   check-reset: PASS, check-scan: PASS, check-util: PASS (SLVT 2.1%), check-fanout: PASS (24 sinks)
   check-stages: PASS, spread 54.1 ps between stage 3 (1091.4 ps) and stage 9 (1037.3 ps), limit 153.8 ps (20% of 769.2 ps)
   check-leakage: PASS, standard-cell leakage 0.3698 mW at SS (ceiling 0.619 mW), block 0.557 mW at TT with the SRAMs' estimate

The lock was compared (3 items) and ``rebuilt`` found the committed views equal to the ones that the run built. The run's netlist, placement and clock tree are byte-equal to the working build's (``1_synth.v``, ``5_cts.odb``, and the timing-closed ``6_final.v``), but its detailed route is not: the router's log first differs in its first iteration (5,634 violations at 80% against 5,630), and ``compare_db.py`` between the two routed databases finds 281 nets with other wires. So the parasitics, and with them the swap, differ a little: the func session swapped 33,663 cells against 33,673. The figures differ in the fourth digit (setup +5.037 against +5.038 ps, 60.511 against 60.510 mW, 414,369 against 414,364 um of wire); ``runs/signoff.csv`` keeps the working build's rows, which are within the 2% that ``record`` allows of these.

Clean run of all four releases
------------------------------

``git archive`` wrote commit ff45727 into an empty folder, with no history and no build folder, and beside it a copy of the lock alone (the locked files and their checksum list). ``make -j2 signoff SIGNOFF_FLAGS=--record`` ran there on 2026-12-24 from 15:06 to 18:54 UTC, 3 h 48 min. It built release 1.0 from synthesis to GDS and views, the patched copy and release 1.1 to GDS and views, release 1.2 by swap, repair, finish and views, and release 2.0 from release 1.1's copy through synthesis, placement, tree, route, timing ECO, swap, GDS and views; then it signed off release 1.1, release 1.2, release 2.0 and release 1.0, each followed by its own checks::

   SIGNOFF PASS osoyoos_me_clamp: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS osoyoos_me_leakage: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS osoyoos_me_1300: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... power_mw=60.51 period_ns=0.7692 setup_slack_ns=0.005038 hold_slack_ns=0.003189 ...
   check-stages: PASS, spread 50.3 ps between stage 3 (1087.7 ps) and stage 9 (1037.3 ps), limit 153.8 ps (20% of 769.2 ps)
   check-leakage: PASS, standard-cell leakage 0.3696 mW at SS (ceiling 0.619 mW), block 0.557 mW at TT with the SRAMs' estimate
   SIGNOFF PASS osoyoos_me: 30 passed; not applicable: frozen, antenna, levels, record

Each configuration's lock check passed (2, 2, 3 and 2 items) and ``rebuilt`` found every committed view of each release equal to the one just built. ``check-reset``, ``check-scan``, ``check-util``, ``check-fanout`` and ``check-stages`` passed on all four databases, ``check-patch`` on release 1.1's and ``check-leakage`` on those of releases 1.2 and 2.0. ``--record`` rewrote each configuration's rows of ``runs/signoff.csv``, and the file came out byte-equal to the committed one, so every release's figures here equal its record: release 1.0 setup +5.495 ps, hold +5.128 ps, 56.761 mW; release 1.1 +5.564, +5.148, 56.781 mW; release 1.2 +6.026, +5.239, 55.875 mW; release 2.0 +5.038, +3.189, 60.51 mW.

Stage times, from the run's log (``/usr/bin/time``, 8 threads for place, tree, route and ECO, 4 for views)::

   6_route (release 1.0):        2577.44 s, peak 23761220 kB
   6_eco (release 1.0):          1408.56 s, peak 24833168 kB
   6_route (release 1.1):        1208.32 s, peak 22849804 kB
   6_eco (release 1.1):            52.01 s, peak 1781736 kB (no violation, no route)
   6_swap_func (release 1.2):    1280.59 s, peak 2422040 kB
   grade 6_route:                2568.79 s, peak 23762208 kB
   grade 6_eco:                  1585.39 s, peak 25182168 kB
   grade 10_signoff:              434.33 s, peak 9008536 kB
   make -j2 signoff:            13699.68 s, peak 25182168 kB (largest single process)

The grade's chain ran beside the 1.x chain. Within ``make signoff`` its route waits for release 1.1's timing ECO, so that no two detailed routes or timing ECOs overlap: ``flow/eco.tcl`` stops when less than 24 GB is free as its detailed route starts. A sampler of ``MemAvailable`` every 30 s read 44 GB free while one route ran beside the other chain's light stages, and its lowest, 5 GB free (about 42 GB in use of 47), at 17:45 to 17:49, when the grade's ECO (25.2 GB) ran beside release 1.2's sign-off (9.0 GB and its worker processes). Release 1.0's sign-off comes last, since its recipe is that of the ``signoff`` target itself.

Two defects of the make file showed in the first attempt of this run from the same kind of export (commit c6dcbc5), both from recipes that write a file beside their declared target: release 1.1's patch reads ``build/flow/4_place.chains``, which release 1.0's placement writes but ``flow/physical.mk`` does not name, and release 1.2's repair hash reads the swap's ``timing/start_*.tsv``. A serial ``make signoff`` reaches them only after the recipe that writes them; ``make -j2`` reached the first before placement and stopped with 'No rule to make target'. Commit ff45727 adds a rule for each to the project's make file (the placement and swap make files are locked), and moves the grade's wait from release 1.1's route to release 1.1's timing ECO, whose detailed route, had it been needed, would have met the grade's route. ``make -n -k signoff`` on an empty build then showed no missing rule.

Repeatability. The run's routed databases of release 1.0 and of release 2.0 equal the working build's in every instance, master, location and wire; the grade's ``6_eco.odb`` and its final ``recovery/6_final.odb`` are byte-equal to the working build's, as are the netlists of every release, the grade's swap lists and release 1.2's. The grade's clean run of ef2fe2b (above) is thus the only route of the six compared (releases 1.0 and 2.0, each in the working build and two clean runs) that gave other wires, in 281 nets. The global-route databases, which the detailed router reads, differ in bytes between all three grade runs, but the working build's, read against each clean run's by a scratch script on OpenDB, differs in no instance, master, location, instance or net order, connection, route guide or preferred pin access point. The cause of the one differing route is not found; the router's logs first differ in its first iteration.

``signoff run signoff/osoyoos_me_1300.toml --release`` then ran in the same folder with its own ``--out``, beside release 1.0's sign-off.
It took 17 minutes, planted each of the seven faults of ``signoff/osoyoos_me_1300.faults.toml`` in a copy of the project and its build, and compared the record that the clean run had written::

   PASS  faults       7 of 7 items passed, 383 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS osoyoos_me_1300: 31 passed; not applicable: frozen, antenna, levels

The release bars of releases 1.0, 1.1 and 1.2 were not run again on this export; their last ``--release`` runs are those on the clean run of 1a3624b (``leakage_recovery.rst``, Clean run), and this run's record of each equals theirs. The commits after ff45727 change no script, input or recipe that ``make signoff`` runs: they add this record, the run table's row and the README.
