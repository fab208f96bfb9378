Leakage recovery, release 1.2
=============================

Release 1.2 swaps LVT cells of the routed release 1.1 to their RVT twins. This record has the measurements that came before the swap, and the swap and its sign-off after them. The derivation of the guard band and the goals is in ``doc/plan.rst`` (Release 1.2 change).

Release 1.1's leakage
---------------------

``make check-leakage`` on ``build/clamp_flags/6_final.odb`` with the SPEF of its hand-off views, as ``make clamp-finish clamp-views`` rebuilt them on 2026-12-23 from commit 101ade7. Each corner is its own OpenSTA pass over every instance, with the kit's Liberty of that corner and the default activity::

   leakage, mW               SS        TT        FF   cells
   flops                0.20706   0.02141   0.01165    7945
   clock tree           0.04180   0.00396   0.00205     927
   hold buffers         0.00302   0.00022   0.00014    3231
   other logic          0.36744   0.03875   0.02131   41056
   physical cells       0.00000   0.00000   0.00000   80862
   standard cells       0.61932   0.06434   0.03515  134021
   SRAM macros          0.51560   0.51560   0.51560       4  estimate
   block                1.13492   0.57994   0.55075  134025
   by flavor, standard cells less physical
   LVT                  0.59068   0.06028   0.03258   49336
   RVT                  0.00629   0.00041   0.00023    3476
   SLVT                 0.02234   0.00365   0.00234     347
   clock tree: 7 gates, 0 inverters, 920 buffers
   physical cells: 2083 taps, 35402 fill, 43377 decaps, 0 others; 0 with a Liberty view, the rest without leakage

The block's 0.580 mW at TT is sign-off's 0.58 mW. The hold buffers are ``BUFx2_ASAP7_75t_R`` already, because the flow's hold repair picks the RVT buffer. The kit has no Liberty view for taps, fill or decaps, so they count as no leakage, and decaps keep their LVT masters. The SRAMs' figure is their typical view at every corner, 129 uW a macro with no states, and is an estimate.

OpenSTA weights each cell's state-dependent leakage by the probability of each state from the default activity. A side calculation with the kit's average leakage of each cell, which is not kept in the repository, gave about 40% more for the combinational cells and 0.894 mW at SS for all standard cells. Every figure here and in the goals is OpenSTA's, so the comparison between releases is like for like.

A copy of release 1.1 with all 48,409 LVT cells outside the clock tree in RVT (``eco/leakage_recovery/all_rvt.py``) leaks 0.151 mW at SS, 0.014 mW at TT and 0.009 mW at FF. That is the floor of the swap. The 25 registers on the clock net that the port budgets of each clock refer to also stay LVT in the release itself.

Reach
-----

The swap's own timing on release 1.1, in func mode at SS and FF, swapped each of the 48,384 candidates and read the delay that its twin adds at its own slew and load. The candidates were swapped in 6 groups, and no cell of a group drives another, so each saw its LVT neighbours::

   swap: 48384 LVT candidates, kept 927 clock tree cells, 25 on reference clock nets, 75867 taps, fill and decaps, 0 without a twin
   swap: func start slow setup 5.56 hold 26.32 ps
   swap: func start fast setup 208.50 hold 5.15 ps
   swap: 191 scene endpoints start under the guard band of 10 ps
   swap: band             cells     saving uW      added ps max added ps
   swap: 0-10                16          0.16         15.13        25.54
   swap: 10-20              424          4.09         13.68        35.08
   swap: 20-30             1197         11.44         13.96        39.19
   swap: 30-50             3389         31.86         13.58        44.11
   swap: 50-75             3760         34.24         12.79        39.82
   swap: 75-100            3810         34.83         12.46        43.57
   swap: 100-150           6124         57.23         13.55        42.07
   swap: 150-200           6228         63.69         15.54        40.81
   swap: 200-300          10952        117.19         15.94        46.94
   swap: 300-up           12484        113.11         14.74        44.00

``eco/leakage_recovery/expect.py`` puts the per-instance leakage of both copies against these figures. The 47,394 candidates whose slack less their added delay stays at or above 10 ps hold 0.455 mW at SS, 0.049 mW at TT and 0.025 mW at FF. The table by band is in the plan.

Guard band
----------

The swap's start tables were compared with a sign-off run of release 1.1 (``signoff run signoff/osoyoos_me_clamp.toml --only timing``, 8 passed, setup +5.564 ps and hold +5.148 ps, the figures of the clean run). For the same endpoints, the swap's slack less sign-off's, in ps::

   mode   corner side endpoints             own - sign-off, ps
                                   lowest      mean    highest
   func   fast   min      13023    -0.112    -0.002      0.111
   func   slow   max        373    -0.000     0.026      0.321
   func   slow   min       5264    -0.162    -0.004      0.001
   guard-band: the swap's timing is at most 0.321 ps more optimistic than sign-off's

The timing reports that the release compares afterwards, one session for each mode and corner as sign-off runs them, were within 0.001 ps of sign-off in func mode and up to 2.4 ps more pessimistic in shift mode. The guard band stays at its floor of 10 ps.

Threshold-voltage layers
------------------------

``eco/leakage_recovery/vt_layers.py`` read the kit's deck, technology LEF, cell LEFs and cell layouts, and ran the deck on rows that put every cell between two cells of another flavor (148 s)::

   deck: asap7.lydrc, 271 rules; Vt layers lvt 98/0, slvt 97/0, sramvt 110/0; no RVT layer
     VT.AUX.2 (line 230, on) on lvt, slvt, sramvt
       measures no width, space, enclosure or area
     width, space or enclosure rules on a Vt layer: none
   tech LEF: implant layers LVTN LVTP RVTN RVTP SLVTN SLVTP; no rule beyond TYPE IMPLANT
   cells: 212 names in each of L, R, SL, database unit 0.25 nm
     L: 212 lvt 98/0 equal to the boundary
     R: 212 no Vt layer
     SL: 212 slvt 97/0 equal to the boundary
   deck on neighbour blocks: 212 cells a row, two mirrored rows a block, 146 s at 2 threads
     L/L: 148 markers of 8 rules, the kit's own
     L/R: 148 markers, the same as the LVT block
     SL/R: 148 markers, the same as the LVT block
     L/SL: 148 markers, the same as the LVT block
     VT.AUX.2 markers: 0

The twins differ in nothing but the implant: the same size, pins, pin shapes and obstructions, with the implant drawn as an obstruction on the flavor's own layer in the LEF. The swap checks the same on every pair it uses. No swap can break a threshold-voltage rule, and sign-off's drc judges the result.

Swap
----

``make leakage-swap`` ran on 2026-12-24 in two sessions of ``eco/leakage_recovery/swap.tcl``, func mode and then shift mode, each at SS and FF. The func session swapped in rounds by falling slack threshold. After each round it found the endpoints under their bounds and swapped back the round's cells that reach them: first the cells on the nets of the worst path, side inputs included, then the registers on the path's clock nets, then the endpoint's fan-in cone, each list halved until the smallest part that mends the endpoint was found. The 2,000 leakiest cells left were then tried one at a time::

   swap: round 300 ps, 12484 swapped, 1366 swapped back in 4 passes,  11118 in all
   swap: round 200 ps, 11042 swapped, 1173 swapped back in 4 passes,  20987 in all
   swap: round 150 ps,  5744 swapped,  553 swapped back in 4 passes,  26178 in all
   swap: round 100 ps,  5947 swapped,  528 swapped back in 2 passes,  31597 in all
   swap: round  75 ps,  2948 swapped,  505 swapped back in 2 passes,  34040 in all
   swap: round  60 ps,  1598 swapped,  330 swapped back in 2 passes,  35308 in all
   swap: round  50 ps,  1117 swapped,  319 swapped back in 2 passes,  36106 in all
   swap: round  40 ps,  1219 swapped,  602 swapped back in 2 passes,  36723 in all
   swap: round  32 ps,  1249 swapped,  856 swapped back in 1 passes,  37116 in all
   swap: round  26 ps,   943 swapped,  731 swapped back in 2 passes,  37328 in all
   swap: round  21 ps,   927 swapped,  839 swapped back in 1 passes,  37416 in all
   swap: round  17 ps,   799 swapped,  772 swapped back in 1 passes,  37443 in all
   swap: round  14 ps,   792 swapped,  788 swapped back in 1 passes,  37447 in all
   swap: single cells, 1591 of 2000 swapped
   swap: 296 cells swapped back in 3 passes
   swap: electrical pass 1, 1 drivers swapped back
   swap: func end slow setup 6.03 hold 26.59 ps
   swap: func end fast setup 201.81 hold 5.24 ps
   swap: func session, 38741 cells swapped to RVT
   swap: shift start slow setup 427.36 hold 27.28 ps
   swap: shift start fast setup 597.01 hold 5.70 ps
   swap: 38741 swaps of the func session applied
   swap: 0 cells swapped back in 0 passes
   swap: shift end slow setup 407.24 hold 29.61 ps
   swap: shift end fast setup 589.86 hold 7.89 ps

The func session took 19.7 minutes at 6 threads and 2.4 GB, and the shift session 1 minute. 38,741 cells went to RVT, 6,044 of them flops. The one driver that went back had taken the slew at ``_80189_/A`` 0.26 ps over the 320 ps limit. Worst setup slack at SS rose from +5.56 to +6.03 ps, since the RVT pins on the critical nets load them less. ``flow/finish.tcl`` and ``flow/handoff.tcl`` then ran unchanged on the swapped database. The GDS holds 175 cell layouts, 40 more than release 1.1's, the RVT twins in use.

Two earlier tries are not in the release. The first swapped back the whole fan-in cone of each failing endpoint, which kept only 29,522 cells; the halving search kept 38,741. Both had to learn that a swapped load changes a side input's slew, and a side input's slew the path's, so the swap-back search reaches past the path's own nets. The sessions that chose and checked the swaps ran with the same script at 6 threads in a separate folder, and the results were copied into ``build/leakage_recovery``. ``make leakage-swap LEAK_DIR=build/leak_verify`` then ran the whole stage at the pinned 8 threads from commit f6671c7's scripts (17 minutes for the func session, 1 for shift) and wrote both swap lists and the swapped database byte-equal to the release's.

Repair
------

The swap's sessions read each SDC once, before any swap, so they keep the port budgets' reference register that release 1.1's clock arrivals gave. The SDC picks the register nearest the mean arrival, and the swapped flops load their leaf clock nets differently, so a session that reads the swapped database picks another one. ``make leakage-swap`` therefore goes on with repair sessions of the same script (``REPAIR_CORNER`` set): each reads the swapped database and the SDC afresh with one mode at one corner, as sign-off and ``make leakage-report`` time them, and judges every endpoint against the bounds of ``make leakage-report``, from release 1.1's timing at that mode and corner. A failing endpoint is mended by swapping back the fewest cells from the first reach that mends it as a whole, widening from its path's nets to its clock nets, the reference register's clock net and its fan-in cone; one cell alone is tried first, then halving. An endpoint that no swap back mends keeps every cell swapped and is listed. The sessions go round func and shift mode at SS and FF until a round swaps nothing back.

It ran on 2026-12-24 from commit bd14f86 on the swapped database of the working build, about a minute a session, in two rounds::

   swap: round 1 func_slow: 0 cells swapped back in 0 passes
   swap: round 1 func_fast: 0 cells swapped back in 1 passes
   swap: round 1 func_fast: unmended, fast min u_search.g_lane[8].u_lane.magnitude[16]_reg/SI at 8.843 ps, under its bound of 10.000
   swap: round 1 shift_slow: 0 cells swapped back in 0 passes
   swap: round 1 shift_fast: 1 cells swapped back in 1 passes
   swap: round 1 shift_fast: shift end fast setup 589.86 hold 7.76 ps
   swap: round 2 func_slow: 0 cells swapped back in 0 passes
   swap: round 2 func_fast: 0 cells swapped back in 1 passes
   swap: round 2 func_fast: unmended, fast min u_search.g_lane[8].u_lane.magnitude[16]_reg/SI at 8.843 ps, under its bound of 10.000
   swap: round 2 shift_slow: 0 cells swapped back in 0 passes
   swap: round 2 shift_fast: 0 cells swapped back in 0 passes
   swap: repair settled, 38740 cells swapped to RVT

The one cell swapped back is ``u_search.u_interp.previous[404]_reg``, the first register of scan chain 4, whose RVT twin needs more hold time at its scan input. With it in LVT, that input's hold path at FF has 11.906 ps in shift mode and 12.994 ps in func mode. The other path, from ``scan_in[6]`` to ``u_search.g_lane[8].u_lane.magnitude[16]_reg/SI``, is unchanged in its own cells and delays; it lost 1.157 ps because its budget is now counted from ``u_ref_buffer.ref_data[156]_reg``, whose clock arrives 1.2 ps earlier at FF than release 1.1's reference ``u_search.u_interp.previous[440]_reg``, while the mean that both stand nearest moved by 0.04 ps (the SDC views below). Swapping back the cells on its nets, its clock nets, the reference register's clock net or its whole fan-in cone did not bring it to 10 ps, so it stays in ``signoff/pending``. 38,740 cells stay in RVT, 6,043 of them flops; the standard cells leak 0.2515 mW at SS, as before the repair to the fourth figure. The swap sessions' choices are unchanged by the repair's changes to the script: the new reach finds no cell in them, since the reference registers' clock nets keep their masters there, and the clean run's swap lists are byte-equal to those that the earlier script wrote.

Sign-off
--------

``signoff run signoff/osoyoos_me_leakage.toml --record`` on the repaired database, with the views of ``make leakage-views``, in the clean run of commit 1a3624b (below)::

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       27 of 27 items passed, 210 s
   PASS  slack        36 of 36 items passed, 165 s
   PASS  electrical   13 of 13 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  rtl          6 of 6 items passed, 297 s
   PASS  power        4 of 4 items passed, 354 s
   PASS  drc          3 of 3 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... power_mw=55.875 period_ns=0.8417 setup_slack_ns=0.006026 hold_slack_ns=0.005239 timed_endpoints=34086 ...
   SIGNOFF PASS osoyoos_me_leakage: 31 passed; not applicable: antenna, levels, record

The goals read 0 cells added, removed and moved, 0 nets rerouted and 38,740 cells resized (``report.json`` of the run). The figures equal those of the swap before the repair, which the working build signed off on 2026-12-24 from commit f6671c7 with 38,741 cells resized; the one cell put back changed no figure that sign-off records. ``--release`` on the clean run's build gave SIGNOFF PASS with 32 passed, record compared and all six faults of ``signoff/osoyoos_me_leakage.faults.toml`` caught: every swap undone (check-leakage), the SLVT cells made RVT (the timing comparison), the result queue's reset taken out of the copy's RTL (check-reset), the scan enable tied low (check-scan), every cell made SLVT (check-util) and a clone merged (check-fanout).

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - standard-cell leakage at SS, TT, FF (mW)
     - 0.619, 0.064, 0.035
     - 0.251, 0.025, 0.015
   * - flops, other logic at SS (mW)
     - 0.207, 0.367
     - 0.072, 0.135
   * - LVT, RVT, SLVT logic cells
     - 49,336, 3,476, 347
     - 10,595, 42,217, 347
   * - worst setup at SS, hold at FF (ps)
     - +5.564, +5.148
     - +6.026, +5.239
   * - shift setup at SS, hold at FF (ps)
     - +425.9, +5.148
     - +405.9, +5.239
   * - power on the workload at TT (mW)
     - 56.78
     - 55.88
   * - stage spread (``make check-stages``, ps)
     - 152.2
     - 83.6

The leakage fell to 41% of release 1.1's at SS, under the aim of half. The power fell by 0.91 mW, of which 0.04 mW is leakage and the rest the smaller input capacitance and internal energy of the RVT cells. The own checks passed on the swapped database: check-reset on release 1.1's patched RTL, check-scan against release 1.1's chain record, check-util (0.7% SLVT), check-fanout, check-stages and check-leakage (0.2515 mW at SS, ceiling 0.310). ``make check-leakage-selftest`` failed on release 1.1's database as it should, with 0.6193 mW above the ceiling, and ``make check-views`` read the committed views of release 1.2 and passed in both modes.

``make leakage-report`` timed both releases in a session for each mode and corner and compared every endpoint within 30 ps of a limit (working build, after the repair)::

   mode   corner side  start worst  end worst  under guard
   func   fast   min         5.148      5.239           46
   func   slow   max         5.564      6.026            1
   func   slow   min        26.319     26.586            0
   shift  fast   min         5.457      7.755            5
   shift  slow   min        27.284     29.615            0
   listed as pending: func fast min u_search.g_lane[8].u_lane.magnitude[16]_reg/SI 8.843 ps (start 10.056)
   compare-timing: OPEN, 1 endpoints under their bounds, each listed as pending

The miss is a hold path from a scan input to the first register of a chain, and its cause is in the Repair section: the budget's reference register changed (``u_search.u_interp.previous[440]_reg`` at 185.685 ps in release 1.1, ``u_ref_buffer.ref_data[156]_reg`` at 184.437 ps in release 1.2, at FF). The swap's func session, which kept release 1.1's register, saw 9.98 ps there. Before the repair a second one was listed, ``u_search.u_interp.previous[404]_reg/SI`` at 9.950 ps in shift mode (11.705 in release 1.1), which the repair mended. Sign-off's hold at FF is +5.239 ps at its worst endpoint.

.. list-table:: Endpoints by slack band in func mode, from the sign-off runs of release 1.1 (``--only timing``) and release 1.2
   :header-rows: 1

   * - slack (ps)
     - setup at SS, 1.1
     - setup at SS, 1.2
     - hold at FF, 1.1
     - hold at FF, 1.2
   * - 0 to 10
     - 1
     - 1
     - 186
     - 46
   * - 10 to 20
     - 23
     - 555
     - 5,301
     - 1,811
   * - 20 to 30
     - 72
     - 461
     - 4,266
     - 5,288
   * - 30 to 50
     - 277
     - 801
     - 3,269
     - 4,005
   * - 50 to 75
     - 261
     - 648
     - 2,739
     - 3,122
   * - 75 to 100
     - 189
     - 616
     - 1,136
     - 1,897
   * - 100 to 150
     - 442
     - 1,196
     - 139
     - 851
   * - 150 to 200
     - 1,066
     - 800
     - 0
     - 16
   * - 200 to 300
     - 2,684
     - 1,502
     - 0
     - 0
   * - 300 and more
     - 12,028
     - 10,463
     - 0
     - 0

The swap spends setup slack that paths had to spare and gives hold slack back, as the slower twins delay the short paths. The worst paths of release 1.2, from ``make leakage-report``::

   max_delay/setup group clk
   u_search.u_aligner.span[179]_reg/D (SDFHx1_ASAP7_75t_L) 1097.75 1091.72    6.03 (MET)
   u_search.u_interp.pixels[246]_reg/D (SDFHx1_ASAP7_75t_L) 1121.69 1111.67   10.02 (MET)
   min_delay/hold group clk
   u_fill.write_data_right[233]_reg/SI (SDFHx1_ASAP7_75t_L)  214.88  220.12    5.24 (MET)
   u_ref_buffer.ref_data[722]_reg/SI (SDFHx1_ASAP7_75t_L)  218.78  224.14    5.36 (MET)

The worst setup path is release 1.1's, the window buffer select into the aligner. Its slack rose by 0.46 ps, as the RVT inputs on its nets load them less.

Comparison with release 1.1
---------------------------

``make leakage-compare-db`` (``eco/leakage_recovery/compare_db.py``) read both final databases::

   compare-db: 134025 instances and 54548 nets compared, 38740 masters changed, 38740 in the swap list
   compare-db: PASS, every location, orientation and wire equal, and masters changed exactly as the swap list says

Its self-test, against the copy with every candidate in RVT, failed with 9,668 differences beyond the swap list, as it should (run before the repair, on the swap list of the time). ``make leakage-compare-views`` compares the committed views of both releases::

   cmp eco/clamp_flags/views/osoyoos_me.lef eco/leakage_recovery/views/osoyoos_me.lef
   cmp eco/clamp_flags/views/osoyoos_me.pins eco/leakage_recovery/views/osoyoos_me.pins
   compare-views: osoyoos_me_func.sdc, 22 lines differ
   compare-views: osoyoos_me_shift.sdc, 7 lines differ
   compare-lib: eco/leakage_recovery/views/osoyoos_me_slow.lib against eco/clamp_flags/views/osoyoos_me_slow.lib: 3746 of 3748 figures differ
   compare-lib: change from -64.957 (csr_addr[7] cfg_clk hold_rising) to +135.122 (csr_addr[2] cfg_clk setup_rising), median +31.427
   compare-lib: 398 pins with a changed figure
   compare-lib: eco/leakage_recovery/views/osoyoos_me_fast.lib against eco/clamp_flags/views/osoyoos_me_fast.lib: 3746 of 3748 figures differ
   compare-lib: change from -20.765 (csr_addr[7] cfg_clk hold_rising) to +45.558 (csr_addr[4] cfg_clk setup_rising), median +9.280
   compare-lib: 398 pins with a changed figure

The LEF and the pin table are byte-equal to release 1.1's. The SDC views are not, so that part of the issue's comparison is not met: the clock references that count the port budgets moved by at most 0.05 ps (``clk`` from 356.64 to 356.61 ps at SS and from 189.26 to 189.22 ps at FF), and the ``cfg_clk`` reference is now another register, 0.01 ps later at SS; the commands and ports are the same. Nearly every Liberty figure moved, since every port path ends or starts at a register whose clock arrival the swap moved a little; the large changes are the register port's, whose 1.6 ns budgets left their paths room to swap. The repair changed four of these figures, all of ``scan_in[4]``, by at most 5.3 ps. ``make compare-lib-selftest`` feeds the comparison a view cut short, which it must fail. ``make check-views`` read the new views and passed in both modes (``fill_data[0]`` setup +240.0 ps at SS and hold +37.0 ps at FF, ``result_valid`` +228.0 and +103.2 ps).

Clean run
---------

``git archive`` wrote commit 1a3624b into an empty folder, with no history and no build folder, and the lock (the limits and the checksum list) beside it. ``make signoff SIGNOFF_FLAGS=--record`` ran there on 2026-12-24 from 03:21 to 06:45 UTC, 3 h 23 min with a peak of 24.7 GB, on a machine that also ran the working build's repair and sign-off, a CI run and release 1.1's ``--release`` for part of that time. It built release 1.0 from synthesis to GDS and views, the patched copy and release 1.1 to GDS and views, and release 1.2 by swap, repair, finish and views; then it signed off release 1.1, release 1.2 and release 1.0, each with its own checks::

   SIGNOFF PASS osoyoos_me_clamp: 31 passed; not applicable: antenna, levels, record
   check-patch: PASS, 66 cells added, 8 removed, 0 resized, 153 nets changed, farthest cell 5.0 um (ceiling 15 um)
   6_swap_func: 1535.27 s, peak 2425368 kB, exit 0
   6_swap_shift: 77.53 s, peak 1941080 kB, exit 0
   swap: round 1 shift_fast: 1 cells swapped back in 1 passes
   swap: round 2 func_fast: unmended, fast min u_search.g_lane[8].u_lane.magnitude[16]_reg/SI at 8.843 ps, under its bound of 10.000
   swap: repair settled, 38740 cells swapped to RVT
   SIGNOFF PASS osoyoos_me_leakage: 31 passed; not applicable: antenna, levels, record
   listed as pending: func fast min u_search.g_lane[8].u_lane.magnitude[16]_reg/SI 8.843 ps (start 10.056)
   compare-timing: OPEN, 1 endpoints under their bounds, each listed as pending
   compare-db: PASS, every location, orientation and wire equal, and masters changed exactly as the swap list says
   check-leakage: PASS, standard-cell leakage 0.2515 mW at SS (ceiling 0.31 mW), block 0.540 mW at TT with the SRAMs' estimate
   SIGNOFF PASS osoyoos_me: 30 passed; not applicable: frozen, antenna, levels, record

check-reset, check-scan, check-util, check-fanout and check-stages passed on all three databases. Each configuration's lock check passed (2, 2 and 3 items), ``rebuilt`` found every committed view of each release equal to the one just built, and ``--record`` wrote each configuration's rows of ``runs/signoff.csv``, so ``record`` was not compared in this run. The figures: release 1.0 setup +5.495 ps, hold +5.128 ps, 56.761 mW; release 1.1 +5.564, +5.148, 56.781 mW; release 1.2 +6.026, +5.239, 55.875 mW. The rows equal those committed before, except release 1.2's power, 55.8753 mW against 55.8752.

The swap lists, the reach table, the repaired swap list and the final netlist of release 1.2 are byte-equal to the working build's. The databases differ in bytes but not in content: ``compare_db.py`` between the two final databases of release 1.2, with an empty swap list, found every instance, master, location and wire equal. The SPEF views of releases 1.1 and 1.2 at both corners differ from the working build's only in their date line.

``signoff run --release`` then ran on each configuration in the same folder, with its own ``--out``. Each planted its faults in a copy of the project and its build and compared the record that the clean run had written::

   SIGNOFF PASS osoyoos_me_clamp: 32 passed; not applicable: antenna, levels
   PASS  faults       8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS osoyoos_me_leakage: 32 passed; not applicable: antenna, levels
   PASS  faults       6 of 6 items passed
   PASS  record       17 of 17 items passed
   leakage_swaps_undone | the command exited with 2 and printed 'check-leakage: FAIL, standard-cell leakage'
   leakage_critical_slvt_swapped | the command exited with 2 and printed 'compare-timing: FAIL'
   SIGNOFF PASS osoyoos_me: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       7 of 7 items passed
   PASS  record       17 of 17 items passed

Release 1.1's took 11 minutes, run beside release 1.2's build, release 1.2's 24 minutes, beside release 1.0's sign-off, and release 1.0's 10 minutes, alone. Each record comparison passed, so the clean run's figures equal what each release recorded. The commits after 1a3624b change no script, input or recipe that ``make signoff`` runs: they add ``make leakage-compare-views`` with its script and self-test, the CI step for that self-test, this record, the README, the plan and the integration notes, the flavor picture and the clean run's rows of ``runs/signoff.csv``.
