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
