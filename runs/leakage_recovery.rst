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
