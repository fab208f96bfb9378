Runs
====

Each row is one flow run that decided something. Timing is at SS (0.63 V, 100 C) with the SRAM derate, 5% OCV and the func SDC. Before the clock tree, clocks are ideal and parasitics are estimated from placement. Figures that involve an SRAM path rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - synthesis at 5, 4 and 3 candidate rows (``cand_rows.rst``)
     - 32ba2ea
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 53,938 / 48,849 / 44,062
     - 7,505 / 6,780 / 6,086
   * - first placement, global placement only (``placement.rst``)
     - 1aae354
     - global placement
     - -134.9
     - -21,120
     - not run
     - not run
     - not run
     - 46,218
     - 8,775
   * - first placement, cloned and repaired (``placement.rst``)
     - 1aae354
     - repaired placement
     - +6.3
     - 0
     - not run
     - not run
     - not run
     - 47,574
     - 13,342 with macros
   * - feeders cloned past their buffer trees, scan load counted (``placement.rst``)
     - 8cf2d49
     - repaired placement
     - +5.7
     - 0
     - not run
     - not run
     - not run
     - 47,451
     - 13,324 with macros

The cycle model (``cycle_model.rst``) decided the arbiter and the loop length before the RTL.

``layout.png`` is the repaired placement of the last row, drawn by ``make layout-png`` (``flow/layout_png.tcl``) and reduced by ``make runs/layout.png``.
