Choice of CAND_ROWS
===================

CAND_ROWS sets the candidate rows per window pass and so the number of SAD lanes (5 x CAND_ROWS). The plan asks for the value, within 3 to 5, that comes nearest 50,000 placed cells, counted at the first synthesis of the full RTL.

We synthesized the full RTL at commit 32ba2ea three times with ``make synth CAND_ROWS=N`` (flow/synth.tcl, ASAP7 SS, LVT), changing nothing else.

.. list-table::
   :header-rows: 1

   * - CAND_ROWS
     - cells
     - cells without buffers
     - flops
     - cell area (um2)
     - rows read a block
     - cycles a block (bench ``workload``)
   * - 5
     - 53,938
     - 50,635
     - 8,926
     - 7,505
     - 56
     - 62
   * - 4
     - 48,849
     - 45,847
     - 8,259
     - 6,780
     - 67
     - not run
   * - 3
     - 44,062
     - 41,322
     - 7,586
     - 6,086
     - 67
     - 70

The plan expects scan, the clock tree, hold buffers at the SRAM inputs and repair to add 8,000 to 10,000 cells. That puts the placed design near 63,000 at 5 rows, 58,000 at 4 and 53,000 at 3, so 3 comes nearest 50,000. Four rows would cost 4,800 cells over three and gain nothing, because a block reads 67 rows either way.

At 3 rows the integer steps take two passes, a block reads 67 rows, and the sustained workload measures 70 cycles a block. That is inside the 90 that the requirement allows below 5 rows, and inside the locked goal of 72 as well. The step turnaround stays at 12.

We therefore set CAND_ROWS = 3 as the default of the RTL and the flow. The placed count that confirms it is in the run table (``runs/README.rst``).
