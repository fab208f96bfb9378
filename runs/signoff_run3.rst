Third routed design, ECO attempts and whole sign-off run
========================================================

The second reading of the plan changed the RTL at commit 4905439 (cases 8 and 10 of :doc:`../doc/design_review`). Steps 2 to 4 now start from the previous winner with an exclusion bit per lane, the aligner rotates the row, and the enable closes only ``instr_ready``. The loop lost its clamp, and the exclusion masks sit off the loop, so we rebuilt the whole design from synthesis with ``make route`` and changed nothing in the flow.

Synthesis gave 45,283 cells (42,464 without buffers and ties). The floorplan follows the cell area at 54%, so the core grew from 178.632 to 179.604 um wide. The bump feed points did not move. Placement met setup at SS with 10.2 ps to spare after repair (5.7 ps before), and detailed routing ended with 0 violations after 48 minutes on 6 threads.

Sign-off on the routed design
-----------------------------

The whole ``signoff run`` in both modes ran on the routed database with no ECO (finish stage only). Setup now passes, and the only new failure is slew::

   FAIL  electrical   7 of 13 items passed, 164 s
         fail slew/func/FF: 22 pins over; worst _60915_/B 0.3532 ns (at most 0.32), _60916_/A2 0.3532 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 166 s
         fail pending/*: nothing fails under the pending row osoyoos_me:slack: remove the row
   figures: ... setup_slack_ns=0.010005 hold_slack_ns=0.001209 ...

All 22 pins are sinks of one net, ``net7769``, on which a BUFx10 from placement repair (``place7769``) carries a decoded select of the interpolator to 56 gates. The route stage repairs slew with a 10% margin on global-route parasitics and left this net alone, but extracted, its far sinks see up to 353 ps at FF. Setup at SS was +10.0 ps (stage 3 slot select to ``u_interp.pixels``), and hold at FF was +1.2 ps on a scan path into a lane accumulator.

ECO attempts
------------

The ECO stage (``eco.rst``) gained a slew and capacitance step, and it was run three times on this design. Its extraction and timing again equalled sign-off's (22 slew violations, setup +10.0 ps, hold +1.2 ps).

.. list-table::
   :header-rows: 1

   * - attempt
     - repair
     - router
   * - 1
     - slew at 3% margin (44 buffers in 27 nets), hold to 5 ps (12 buffers)
     - DRT-1231 on ``u_search.g_lane[12].u_lane.magnitude[6]_reg/SE`` in the third pass; after that net's wires were destroyed, 86 violations remained at the end
   * - 2
     - as 1, with every new cell kept one site clear of its neighbours
     - the same DRT-1231 on the same pin
   * - 3
     - slew at 1% margin (41 buffers in 27 nets), no hold buffers since hold was met
     - the same DRT-1231 on the same pin; after that net's wires were destroyed, 91 violations remained

Every attempt passed pin access and failed in the router's third pass on the same scan enable pin, whatever buffers were added, and spacing the new cells did not help. We have not found the cause. The stage now falls back to the unchanged routed database when the router stops a second time or leaves violations, and says so (``eco: FALLBACK``), so that the miss reaches sign-off and the pending list. Each attempt took 25 to 50 minutes, most of it in two detailed routes.

The next attempts are to route the whole design again from its guides after the repair (destroying every signal wire, which the sign-off tool's closing notes describe for a router stopped the same way), or to split ``net7769`` before detailed routing, in the route stage, with the slew repair run on extracted parasitics of a trial route.

Whole sign-off run
------------------

The sign-off run below is on the routed database from commit 4905439 with the ECO fallen back, and it recorded ``runs/signoff.csv``. It gives ``SIGNOFF OPEN``: every check passes except slew, which the pending list carries with its figure.

::

   OPEN  electrical   7 of 13 items passed, 126 s
         fail slew/func/SS: 17 pins over; worst _60915_/B 0.3339 ns (at most 0.32), _60916_/A2 0.3338 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed, 130 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN osoyoos_me (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup WNS at SS (func)
     - -1.3 ps, 2 endpoints
     - +10.0 ps
   * - hold WNS at FF
     - +6.0 ps
     - +1.2 ps
   * - slew over 0.32 ns
     - 0 pins
     - 22 pins of one net, worst 353 ps at FF
   * - port registers from the mean clock arrival, SS
     - 7.8 ps
     - 9.2 ps
   * - clock skew, latency at SS
     - 41 ps, 325 ps
     - 35 ps, 325 ps
   * - static IR drop, VDD and VSS
     - 0.83%, 0.78%
     - 0.83%, 0.78%
   * - power on the workload (TT)
     - 56.4 mW
     - 56.7 mW
   * - placed cells, utilization
     - 52,178, 60.4%
     - 52,841, 60.5%
   * - router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
   * - mutants caught
     - 30 of 30
     - 29 of 30

The surviving mutant sticks bit 3 of a step 3 y position at 0 inside the compare with 224 that builds the valid mask. A step 3 position lies in -2 to 226, and clearing that bit can only lower a value that is already at most 224, or keep 225 and 226 (whose bit 3 is 0) and the negative ones invalid, so no input can show it. It stays listed here as a miss.

The project's own checks ran on the final database and pass: ``check-scan`` (eight chains, 0 mismatches), ``check-util`` (60.5%, SLVT 0.6%), ``check-fanout`` (24 sinks past buffers at most), ``check-stages`` (155.8 ps spread with propagated clocks and placement parasitics, limit 168 ps) and ``check-reset``. The hand-off views were written by ``make views`` from this database.

Not done: one ``make signoff`` from a clean checkout in a single command. A clean run was started and stopped at detailed routing to leave memory for the ECO attempts, and the stages ran target by target in one build folder instead.
