Lane-feeder fanout and stage balance on the final database
===========================================================

Requirement 5 asks for two reports on the placed and routed block: every register that feeds the lanes drives at most 24 sinks, with equivalence kept, and from window read to winner each stage's worst register-to-register delay at SS lies within 20% of the period (168 ps) of every other stage. Both come from the clean rebuild (``signoff_run4.rst``), run by ``make signoff`` on ``build/flow/6_final.odb``.

Stage balance
-------------

``make check-stages`` times the final database at SS with propagated clocks, parasitics estimated from placement and the SRAM derate, and takes the worst path that ends in each stage's registers. A delay here is the arrival at the endpoint, so it holds the launching clock's insertion delay (about 330 ps) as well. That is common to every stage and drops out of the spread.

::

   stage  work                  regs  delay ps  start point -> end point
       1  read and align         192    1131.4  u_window.u_win1_right.u_ram/rd_out[67] -> u_search.u_aligner.span[75]_reg/D
       2  horizontal             240    1120.5  u_search.stage2_phase_x[0]_reg/QN -> u_search.u_interp.column[63]_reg/D
       3  vertical and round    1379    1147.4  u_search.stage3_slot_reg_clone3/QN -> u_search.u_interp.pixels[847]_reg/D
       4  absolute difference   1080    1000.2  u_search.u_ref_rows.ref_rows[0]_reg/QN -> u_search.g_lane[2].u_lane.magnitude[1]_reg/D
       5  row sum                165    1141.7  u_search.g_lane[9].u_lane.magnitude[1]_reg/QN -> u_search.g_lane[9].u_lane.row_sum[10]_reg/D
       6  accumulate             420    1092.3  u_search.stage6_slot_reg_clone17/QN -> u_search.g_lane[7].u_lane.total1[13]_reg/D
       7  argmin pairs           141    1120.4  u_search.stage7_step[1]_reg/QN -> u_search.u_argmin.first_key[6]_reg/D
       8  argmin fours            38    1152.4  u_search.u_argmin.first_key[20]_reg/QN -> u_search.u_argmin.second_key[17]_reg/D
       9  argmin last             19    1074.9  u_search.u_argmin.second_key[0]_reg/QN -> u_search.u_argmin.best_sad[7]_reg/D
      10  merge                  150    1101.4  u_search.stage10_slot_reg/QN -> u_search.u_sequencer.center_x[11]_reg/D
   check-stages: PASS, spread 152.2 ps between stage 8 (1152.4 ps) and stage 4 (1000.2 ps), limit 168 ps (20% of 841.7 ps), propagated clocks, parasitics estimated from placement

The spread is 152.2 ps against 168 ps (155.8 ps on the third design). The light stage is the absolute difference, whose reference rows are selected a stage ahead. Stage 1 starts at the SRAM, so its figure rests on the typical-only view derated by 1.4 and is an estimate. The check uses placement estimates, not the extracted parasitics that sign-off reads, so the figures are close to, but not equal to, sign-off's slack.

Lane-feeder fanout
------------------

``make check-fanout`` finds the registers that feed a lane by name and within two gates of a lane register, and counts each one's sinks past buffers and inverters, scan inputs included::

   2238 lane-feeding registers, 2238 by name and 0 more within 2 gates of a lane register
   check-fanout: PASS, worst fanout 24 sinks past buffers (u_search.stage1_left[5]_reg_clone10), 0 registers over 24

A full listing (``--show 100000``) gives every register and its sinks. 282 of the 2,238 are clones made by ``flow/clone.py`` after global placement, of 21 registers.

.. list-table:: Lane-feeding registers by sinks past buffers
   :header-rows: 1

   * - sinks
     - registers
   * - 1 to 3
     - 1,113
   * - 4 to 7
     - 337
   * - 8 to 11
     - 424
   * - 12 to 15
     - 42
   * - 16 to 19
     - 29
   * - 20 to 23
     - 191
   * - 24
     - 102

.. list-table:: Largest groups, with their clones
   :header-rows: 1

   * - registers
     - count
   * - ``u_search.u_interp.pixels[*]``
     - 704
   * - ``u_search.u_interp.previous[*]``
     - 480
   * - ``u_search.u_ref_rows.ref_rows[*]``
     - 192
   * - ``u_search.u_aligner.span[*]``
     - 192
   * - ``u_search.u_interp.g_blend[*].g_sample[*].lower[*]``
     - 176
   * - ``u_search.stage1_left[*]``, with clones
     - 145
   * - ``u_search.stage3_slot``, with clones
     - 37

Equivalence is kept. In the same sign-off run the routed netlist was proved equal to the synthesized netlist (7,935 of 7,935 registers' next states) and to the RTL (7,950 of 7,950), clones included::

   equiv | registers | 7935 of 7935 registers' next states proved equal to the synthesised netlist
   rtl | registers | 7950 of 7950 registers' next states proved equal to the RTL

Note that the fanout bound covers registers. A decoded select after them (``slew.rst``) is buffered by placement repair with no fanout bound, and its slew is what the route stage now repairs.

Sustained workload
------------------

The same sign-off run's bench gave 70 cycles a block on the sustained workload (at most 72), a longest step turnaround of 12 cycles (at most 15) in every run, and every result bit-exact against the model in all twelve runs, on the RTL and on the synthesized and routed netlists.
