Release 1.1: clamp flags by functional ECO
==========================================

Release 1.1 puts ``clamped_x`` and ``clamped_y`` in result bits 44 and 45 and reads 0x4F4D0002 from ``ID`` (see ``doc/interface.rst``). Release 1.0 was already placed in the texture unit, so the change was made on its routed database, not by a new implementation. This record is of the clean ``make signoff`` of commit ab1a4ac (section "Clean run" below), with the file and target names of that commit. The same patch has since moved to ``eco/clamp_flags/``, with release 1.0 built in place, and gives the same database (``eco_layout.rst``). The working build that came before it, at the same files but for a comment in ``eco/patch.py``, gave the same patch, cell for cell.

.. image:: patch.png

The picture shows the release 1.1 block with the patch's cells ringed: the result-queue flags by the north edge, where the result registers sit, and the register-port read data at the west edge.

How the patch was found
-----------------------

``make release-1.0`` writes commit 940a2e4 into ``build/release-1.0/src`` with ``git archive`` and builds it there with that commit's own flow, so the base is the database that was handed off. ``eco/patch.py`` then reads the release's synthesized netlist and the one that the same synthesis script makes from the 1.1 RTL, and compares them point by point: every register input, macro input, clock-gate input and output port, with registers, ports and macro outputs as cut points. Each cut point gets the same random value in both netlists, and each point's function is evaluated over 4,096 random inputs from the cells' Liberty functions. Register names match between the netlists, so the points pair up by name. Two registers that synthesis left without a name are paired by the leaves of their input cones.

::

   patch: 8825 points compared over 4096 random inputs, 14 changed
     port:result_data[44]: function differs
     port:result_data[45]: function differs
     register:u_regs.csr_rdata[0]_reg/D: function differs
     register:u_regs.csr_rdata[1]_reg/D: function differs
     register:u_result_queue.clamped[0][0]_reg/D: new
     ...
     register:u_result_queue.result_data[45]_reg/D: new
   patch: 56 cells in the cones, 10 new registers, 41 base nets reused
   patch: 66 cells added, 8 base cells removed as dead

The 14 changed points are exactly those that the RTL change implies: the two outputs, the two read-data bits of the ID revision, and the ten new registers. The other 8,811 points agree over every random input, so nothing outside the cones changed in function. The random comparison only chooses the cones; the proof is sign-off's ``equiv`` check, which compared the patched layout with the 1.1 netlist register by register and passed, and ``rtl``, which compared it with the RTL.

Each changed point's fan-in cone was copied from the new netlist, back to the cut points. A copy stops early at any net whose random values equal those of a base net, and that base net is used instead. Without that reuse the cones held 279 cells, because every flag register's cone repeats the instruction queue's read multiplexer and the issue handshake, which the base already has. With it they hold 56 logic cells. The ten flag registers are scan flops of the base's type (SDFHx1). The eight removed cells are the part of the old ID bits' read logic that nothing reads any more. The tie cell behind the old constant outputs still drives ``result_data[46]`` and ``[47]``, so it stays.

Placement, scan and clocks
--------------------------

Each new cell was given a target at the mean of the base pins that it connects to (nets of more than 40 pins aside), with the new cells relaxed toward each other. Fill was taken out in a box one cell width either side and one row above and below each target. Every base cell was locked, and ``detailed_placement`` moved the new cells into the freed sites, 0.8 um from their targets on average and 4.4 um at most. No base cell moved. Fill then went back into the remaining gaps.

Each new register went into the clk chain link whose detour it lengthens least, between a chain register and the next, and took that next register's scan enable. Eight went into chain 5 and two into chain 4, so those chains are 1,115 and 1,109 registers long. An inverting register added twice keeps each chain's polarity. The patch wrote the renewed chain record, and ``make check-scan`` shifted 80 bits through every chain of the final database and compared it with that record. Each new register takes the clock net of the nearest register whose clock comes from ``clk`` through buffers only, so it hangs on an existing leaf of the tree.

Routing and timing
------------------

The patch changed the pins of 145 nets. Their wires were removed and they were globally routed in the same session, with the incremental global router watching every edit. ``eco/route.tcl`` also routed again the 12 kept nets that end on pin metal at a gcell line (the handling of ``flow/detail_route.tcl`` that the release's timing ECO uses), and ran the detailed router. It converged from 535 violations after the first pass to 0 in seven passes, with no antenna violation. The sign-off run counts 220 rerouted nets, since the router also rips up neighbours.

The release's timing ECO stage then ran on the patched database with extracted parasitics at SS and FF and the release's constraints unchanged. Both margins were met, so it repaired nothing and no base cell was resized or buffered:

::

   eco: before slow setup wns 5.6 tns 0.0, hold wns 26.3 tns 0.0 ps
   eco: before fast setup wns 208.5 tns 0.0, hold wns 5.1 tns 0.0 ps
   eco: before, 0 slew and 0 capacitance violations
   eco: both margins met and no electrical violation, 6_eco.odb is 2_route.odb unchanged

.. list-table:: Worst paths of the whole block, functional mode (release 1.0 from ``signoff_run4.rst``, release 1.1 from the clean run)
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - setup at SS, ``u_window.read_buffer_reg`` to ``u_search.u_aligner.span[179]_reg/D``
     - +5.5 ps
     - +5.6 ps
   * - hold at SS, ``u_ref_buffer.ref_data[1255]_reg`` to ``u_fill.write_data_right[137]_reg/SI``
     - +26.4 ps
     - +26.3 ps
   * - setup at FF, ``result_ready`` to ``u_result_queue.result_data[27]_reg/D``
     - +214.3 ps
     - +208.4 ps
   * - hold at FF, ``u_search.g_lane[6].u_lane.row_sum[0]_reg`` to ``u_search.g_lane[7].u_lane.total0[4]_reg/SI``
     - +5.1 ps
     - +5.1 ps

The worst paths are the same ones before and after. Setup at FF on ``result_ready`` lost 5.9 ps, because ``result_ready`` now also enables the two output flag registers. The patch's own paths have room (``make eco-report``, extracted parasitics): setup at SS is +87.4 ps at ``u_result_queue.clamped[3][1]_reg/D``, whose path comes from the instruction queue through the clamp compare, and +295.9 ps at the ``result_data[44]`` output. The new read data of ``ID`` has 1.9 ns at SS. The closest hold at FF is +5.2 ps at ``u_fill.write_data_right[233]_reg/SI``, the register after a new flag register in chain 5, and +12.7 ps at a flag register's own scan input.

Frozen base and the views
-------------------------

``signoff/osoyoos_me.toml`` holds the base with ``[frozen]``: ports, pins, pin order, outline, placement and clock tree. Its except list names the ten new clock sinks and the eight removed cells, and nothing else was needed:

::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 8 changes
           note: clock_tree: frozen.except allows 10 changes
   figures: cells_added=66 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=220

``make check-patch`` compares the final database with the base on its own terms: 66 cells added, 8 removed, none resized or moved, every one of the 153 nets whose pins changed touches the patch, and the farthest added cell lies 5.0 um from a pin it connects to (ceiling 15 um). Moving one patch cell 60 um west made it fail (``patch_cell_far`` in ``signoff/osoyoos_me.faults.toml``)::

   check-patch: FAIL, eco_42988 lies 54.4 um from the nearest pin it connects to, above 15 um

Of the committed views, the LEF and the pin table are byte-equal to release 1.0's. The Liberty models gained a clock-to-output arc on ``result_data[44]`` and ``[45]``. Their other changes are small: the pin capacitance of ``cfg_clk`` rose from 2.49 to 2.54 fF, and some output and ``csr_*`` arcs moved by up to a few picoseconds, because the router rerouted neighbouring wires and the new read logic of the ID bits loads ``csr_addr`` and ``csr_we``. The SDC views changed too, against the aim, in their clock references only. Their port budgets are counted from the mean clock arrival at the block's registers, and the ten new sinks and the rerouted leaf wires moved that mean by 0.06 ps for ``clk`` and 0.31 ps for ``cfg_clk`` at SS. Every command is otherwise the same.

Clean run
---------

A fresh clone of commit ab1a4ac, with the locked limits beside it and no build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` on 2026-12-23 from 09:22 UTC, in 1 h 41 min with a peak of 25.0 GB. It built release 1.0 from commit 940a2e4 (its own timing ECO again mended a -1.4 ps hold miss at FF with eight buffers, ending at +5.5 ps setup and +5.1 ps hold), applied the patch with the same counts as above, wrote the views equal to the committed ones, and ran the whole sign-off and the own checks::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS osoyoos_me: 31 passed; not applicable: antenna, levels, record
   check-scan: PASS, 0 mismatches shifting 80 bits through 8 chains of 1107/1107/1107/1108/1109/1115/1108/184 registers, 0 scan flops off the chains, 0 flops without scan
   check-util: PASS, utilization 60.7% (ceiling 65%), SLVT 0.7% (ceiling 35%)
   check-patch: PASS, 66 cells added, 8 removed, 0 resized, none moved, 153 nets changed, farthest cell 5.0 um (ceiling 15 um)

check-reset, check-fanout and check-stages passed as in release 1.0 (152.2 ps stage spread). ``signoff run --release`` then ran on the same folder in 11 min and gave SIGNOFF PASS with 32 passed, every one of the 8 planted faults caught (``patch_cell_far``, ``scan_record_lengthened`` and ``util_slvt_everywhere`` with the SLVT message among them) and the record compared. IR drop is 0.83% on VDD and 0.78% on VSS at 56.8 mW (estimates, 3 mW per SRAM). The worst slew is 262 ps at SS and FF (limit 320), and no pin is within 10% of a limit (``flow/electrical_report.tcl`` on the final database, run by hand).

.. list-table:: Wall time and peak memory of the patch's steps (8 threads)
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - release 1.0 build (synthesis to final database)
     - 4,000 s
     - 25.0 GB
   * - 1.1 synthesis
     - 22 s
     - 0.4 GB
   * - patch
     - 41 s
     - 1.9 GB
   * - route of the patch
     - 1,074 s
     - 22.8 GB
   * - timing ECO (extraction, check)
     - 59 s
     - 1.8 GB
   * - finish and views
     - 340 s
     - 2.0 GB
   * - ``signoff run``, own checks
     - 384 s, 83 s
     - 9.0 GB

Not run on this clone: CI, which passed on a separate clean clone of ab1a4ac in 8 min 24 s.
