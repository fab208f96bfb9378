Clean rebuild and whole sign-off run
====================================

This is the run that signs off the block. A fresh clone of commit ade2ec1 with no build folder ran ``make signoff``, which built every stage from synthesis to GDS (ECO stage included) and the hand-off views, ran the whole ``signoff run`` in both modes, and ran the own checks. It started at 02:39 UTC and ended 1 h 33 min later.

The only failure was the pending row for slew, which had nothing left to hold::

   FAIL  electrical   13 of 14 items passed, 136 s
         fail pending/*: nothing fails under the pending row osoyoos_me:electrical: remove the row
   SIGNOFF FAIL osoyoos_me (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels

Every own check passed in the same command (scan shift through all eight chains, four-state reset, utilization and SLVT share, lane-feeder fanout, stage balance). The lock check had nothing to compare in that clone and said so.

Commit 10c5a67 removed the row, and later commits added the ECO stage's hold step, the new hand-off views and their ``[[rebuilt]]`` entries. The committed views were built from this run's final database. The same folder was then brought to commit 940a2e4 and ``make signoff SIGNOFF_FLAGS=--record`` ran there. Make ran the ECO stage again, because its script had changed, and it wrote a database of the same content, so the finish stage was skipped and only the views were written again, equal to the committed ones. That pass signed the block off and recorded ``runs/signoff.csv``::

   PASS  rebuilt      6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS osoyoos_me: 29 passed; not applicable: lock, frozen, antenna, levels, record
   check-reset: PASS, 0 X or Z on control outputs in 282 samples after power-up, core reset and register-port reset
   check-scan: PASS, 0 mismatches shifting 80 bits through 8 chains of 1107/1107/1107/1108/1107/1107/1108/184 registers, 0 scan flops off the chains, 0 flops without scan
   check-util: PASS, utilization 60.6% (ceiling 65%), SLVT 0.7% (ceiling 35%)
   check-fanout: PASS, worst fanout 24 sinks past buffers (u_search.stage1_left[5]_reg_clone10), 0 registers over 24
   check-stages: PASS, spread 152.2 ps between stage 8 (1152.4 ps) and stage 4 (1000.2 ps), limit 168 ps (20% of 841.7 ps), propagated clocks, parasitics estimated from placement

The clone has no copy of the locked limits beside it, so its lock check had nothing to compare. In the working checkout, where they are, ``signoff run --only lock`` passed on the same commit.

Stages
------

Wall time and peak memory come from GNU time around each step, with the back end on 8 threads. The route stage includes 390 s in which it was held before detailed routing, while another detailed route on the machine finished, so that the two would not share memory.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 24 s
     - 0.36 GB
   * - floorplan (two steps)
     - 3 s
     - 0.21 GB
   * - power grid
     - 36 s
     - 0.77 GB
   * - scan swap, global placement, cloning, chains
     - 181 s
     - 0.86 GB
   * - repair and detailed placement
     - 51 s
     - 0.83 GB
   * - clock trees
     - 209 s
     - 1.6 GB
   * - route (global, repair, fill, detailed)
     - 2,897 s, 390 s of it held
     - 23.5 GB
   * - ECO (extraction, then repair and route)
     - 17 s and 1,413 s
     - 0.36 and 25.2 GB
   * - finish (database, DEF, netlist, GDS)
     - 13 s
     - 0.66 GB
   * - views (four sessions)
     - 174 s
     - 1.2 GB
   * - ``signoff run``
     - 487 s
     - 9.0 GB
   * - own checks
     - 91 s
     - 1.1 GB

Slew
----

The route stage repaired slew to 73% of the limit twice (370 buffers in 167 nets, then 17 in 9), as ``slew.rst`` explains. Before detailed routing four pins of one net read over 73% on the estimate. Extracted, no pin comes near the limit::

   electrical | slew/func/SS | 0 pins over; worst _80189_/A 0.2623 ns (at most 0.32)
   electrical | slew/func/FF | 0 pins over; worst place9555/A 0.2618 ns (at most 0.32)
   electrical | capacitance/func/FF | 0 pins over; worst _45687_/Y 11.68 fF (at most 23.04)

``flow/electrical_report.tcl`` on the final database with sign-off's SS and FF SPEF lists no pin within 10% of a slew or capacitance limit at either corner. Within 20% there are two nets, ``_07457_`` at 82.0% at SS and ``net9556`` at 81.8% at FF.

Timing
------

The ECO stage mended one hold miss at FF (-1.4 ps) with eight buffers and routed clean (``eco.rst``, Final design).

.. list-table:: Worst paths, func mode
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup at SS
     - +5.5 ps
     - ``u_window.read_buffer_reg`` to ``u_search.u_aligner.span[179]_reg/D``
   * - hold at FF
     - +5.1 ps
     - ``u_search.g_lane[6].u_lane.row_sum[0]_reg`` to ``u_search.g_lane[7].u_lane.total0[4]_reg/SI`` (scan path)
   * - hold at SS
     - +26.4 ps
     - ``u_ref_buffer.ref_data[1255]_reg`` to ``u_fill.write_data_right[137]_reg/SI``
   * - setup at FF
     - +214.3 ps
     - ``result_ready`` to ``u_result_queue.result_data[27]_reg/D``

The setup path selects between the two window buffers after the SRAM read, so the SRAM's own arc is not on it. In shift mode setup is +423.7 ps and hold +5.1 ps. Port registers lie within 8.7 ps of the mean clock arrival at SS (limit 42.1 ps), and clock slew is 20.9 ps at TT.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - third design (``signoff_run3.rst``)
     - this run
   * - verdict
     - SIGNOFF OPEN (slew)
     - every check passed but the stale pending row
   * - setup WNS at SS
     - +10.0 ps
     - +5.5 ps
   * - hold WNS at FF
     - +1.2 ps
     - +5.1 ps
   * - worst slew, SS / FF
     - 334 / 353 ps
     - 262 / 262 ps
   * - placed cells
     - 52,841
     - 53,101
   * - utilization (cells, taps and macros over the core)
     - 60.5%
     - 60.6%
   * - SLVT share
     - 0.6%
     - 0.7%
   * - wire length, vias
     - 413,159 um, 529,680
     - 413,384 um, 531,859
   * - power on the workload at TT (estimate)
     - 56.7 mW
     - 56.8 mW
   * - static IR drop, VDD / VSS (estimate)
     - 0.83% / 0.78%
     - 0.83% / 0.78%
   * - stage balance spread
     - 155.8 ps
     - 152.2 ps
   * - DRC, LVS
     - clean
     - clean, 0 markers beyond the stock classes

Power and IR drop rest on 3 mW for each SRAM, and the setup figures at SS on SRAM paths rest on the typical-only view derated by 1.4, so both are estimates.

Not checked
-----------

- The DRC deck ran on 54 of the die's 266 windows, as sign-off draws them.
- The release bars (``--release``) are recorded in ``release.rst``.
