First placement at CAND_ROWS = 3
================================

This run took the full RTL at CAND_ROWS = 3 (44,062 synthesized cells) through the floorplan, the power grid, the scan flop swap, global placement, cloning, chain stitching and repair, with ``make place repair report-placed`` on 8 threads. Timing is at SS with the SRAM derate of 1.4, 5% OCV, ideal clocks and placement parasitics. The stage figures come from ``build/flow/5_report.txt`` and ``make check-stages``.

Global placement
----------------

After global placement the block missed setup by 135 ps::

   worst slack max -134.9
   tns max -21119.6

The worst paths ran through three kinds of net. ABC had strung the high-fanout slot selects (``stage3_slot``, ``stage7_slot``, ``stage10_slot``) into chains of BUFx2, up to nine deep and about 400 ps on the argmin's slot select. The lane-feeding registers (the aligned row, the reference rows and the interpolator's pixels) drove hundreds of sinks through buffer trees, for example 1,032 behind ``u_ref_buffer.load_second_reg``. The lane row sums (``magnitude`` to ``row_sum``) were long on their own, at about 845 ps.

Fix
---

The clone step copies each lane-feeding register by location, so that no copy drives more than 24 sinks. 27 registers got 265 copies. ``repair_design`` and ``repair_timing`` then rebuilt the remaining trees and resized the long paths, mostly in LVT, and detailed placement legalized the result.

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after cloning and repair
   * - clk worst setup slack
     - -134.9 ps
     - +6.3 ps
   * - clk total negative slack
     - -21.1 ns
     - 0
   * - cfg_clk worst setup slack
     - not read
     - +1798.3 ps
   * - placed cells
     - 46,218
     - 47,574
   * - SLVT share
     - 0%
     - 0.4%
   * - utilization (cells, taps, macros over the core)
     - 57.6%
     - 58%
   * - stage spread, stages 1 to 10 (``make check-stages``)
     - 296.6 ps
     - 151.1 ps

The core is 178.632 x 128.520 um (1.39:1), started at 53.6% utilization. The worst remaining paths are the lane row sums (+6.3 ps), the interpolator's slot select of the previous row (+7.3 ps) and the argmin's first fold (+7.4 ps). Stage 4, the absolute differences, is the lightest stage at 636 ps, which leaves 17 ps of the 168 ps balance margin.

Second run
----------

``make check-fanout`` failed on the first run for two reasons. 40 clones carried 24 lane loads plus the scan input of the next flop in their chain, because stitching runs after cloning. The aligner's select register ``stage1_left`` drove up to 279 sinks through a buffer tree that synthesis had built and the clone step had kept. The clone step now takes its feeders from the fanout check's own rule, deletes their synthesized buffer and inverter trees, and splits the sinks by location into groups of 23, so that the scan input makes 24. It works from the last pipeline stage backwards, because each clone adds a load to the register that feeds it.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - worst lane feeder, sinks past buffers
     - 279
     - 24
   * - feeders over 24 sinks
     - 93
     - 0
   * - clk worst setup slack
     - +6.3 ps
     - +5.7 ps
   * - placed cells
     - 47,574
     - 47,451
   * - stage spread (``make check-stages``)
     - 151.1 ps
     - 150.2 ps

Not yet checked
---------------

Hold, the clock tree, routing and IR drop were not run. Clock skew at the port registers is unknown until the tree is built. Equivalence of the cloned netlist rests on construction (same D, clock and scan enable, inverter polarity kept) until sign-off's equivalence check runs on the routed design.
