Timing ECO on the second routed design
======================================

The ECO stage (``make eco``, ``flow/eco.tcl``) mends the last timing misses on the routed database and writes ``6_eco.odb``, which the finish stage reads in place of ``6_route.odb``. A first session extracts the routed parasitics with the platform's RCX rules and writes them as SPEF, because extraction drops the router's patches from the database it runs on. The second session reads the database afresh with both corners and that SPEF, and times setup at SS and hold at FF in func with the derates that sign-off uses. When both slacks are 5 ps or more and no slew or capacitance limit is broken, the routed database is copied unchanged.

Otherwise fill is removed and setup is repaired to 5 ps, by sizing alone first, then hold. Unchanged cells are locked while the placer legalizes the rest, the wires of every net whose pins changed or moved are destroyed, and incremental global routing, fill and detailed routing follow. Fill goes in ahead of the router, as in the route stage, so that decap cannot break spacing to finished wires. The stage fails unless every net is routed with no violation, and it times the written database once more on a fresh extraction.

The run
-------

The stage ran on the second routed design (the ``6_route.odb`` judged in the record "Second routed design and whole sign-off run"), copied into a scratch build folder, with 4 threads. Its extraction equals sign-off's, since the SPEF is the same file as sign-off's SS.spef apart from the date line, so its figures before the repair are sign-off's to the tenth of a picosecond::

   eco: before, func setup at SS wns -1.3 tns -2.0 ps, hold at FF wns 6.0 ps
   eco: sized, func setup at SS wns 5.7 tns 0.0 ps, hold at FF wns 6.0 ps
   eco: 2 cells resized, 0 added, 0 removed, 0 moved, 9 nets to route again
   eco: 0 violations after detailed route
   eco: after, func setup at SS wns 5.6 tns 0.0 ps, hold at FF wns 6.0 ps

Sizing alone closed both paths, with two LVT gates swapped for SLVT ones of the same footprint. ``_46497_`` (OA211x2) lies on the read from ``u_win1_right`` into ``u_aligner.span[18]``. ``_45971_`` (AO21x1) lies on the second failing path, which starts at ``u_window.read_buffer_reg`` rather than at the SRAM and ends at ``span[118]``. No cell moved, and the nine nets of the two gates were routed again.

The router read the design back with 125 violations after its first pass over the whole die, and reached 0 in its fourth pass (125, 81, 81, 0). To clear them it also rewired 32 nets that the ECO had not touched, 21 of them clock nets (trunks and tree roots), so 41 nets differ from the second routed design in all. Wire length went from 405,049 to 405,056 um and vias from 518,110 to 518,138. The clock figures moved by less than a picosecond.

The finish stage then wrote the final database and GDS, and sign-off's timing group ran on them (``signoff run --only timing``). All eight timing checks passed::

   PASS  slack        36 of 36 items passed, 167 s
   figures: period_ns=0.8417 setup_slack_ns=0.00557 hold_slack_ns=0.005956 timed_endpoints=33722 ...
   SIGNOFF PARTIAL osoyoos_me_eco (not signed off): 8 passed; not run: lock, design, ...

The worst setup path is now the SRAM read into ``span[20]`` at +5.6 ps. Its SRAM delay is the typical view derated by 1.4, so that margin is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - before, stage
     - before, sign-off
     - after, stage
     - after, sign-off
   * - setup WNS at SS (func)
     - -1.3 ps
     - -1.3 ps
     - +5.6 ps
     - +5.6 ps
   * - setup TNS at SS
     - -2.0 ps, 2 endpoints
     - -2.0 ps, 2 endpoints
     - 0
     - 0
   * - hold WNS at FF (func)
     - +6.0 ps
     - +6.0 ps
     - +6.0 ps
     - +6.0 ps
   * - cells changed
     -
     -
     - 2 Vt swaps, none added or moved
     -
   * - nets rewired
     -
     -
     - 9 destroyed, 41 changed
     -
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - not run

Run time and memory
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - extraction session
     - 21 s
     - 0.4 GB
   * - repair session
     - 38 min, of which detailed route 29 min
     - 23.1 GB (router 22.6 GB)
   * - finish
     - 11 s
     - 0.7 GB
   * - sign-off timing (4 cores)
     - 6 min
     - 1.5 GB

The detailed route ran the whole die again, so it costs about as much for two gates as for many more.

Not checked
-----------

- Only sign-off's timing group ran on the result. Routing, antenna, DRC, LVS, equivalence, power and IR were not run, and the GDS was streamed but not checked by the deck.
- The stage times func only. Sign-off timed shift as well (setup +430 ps at SS, hold +6.0 ps at FF).
- The hand-off views of the result were not written.
- Buffering, hold repair and the second detailed route after DRT-1231 were not needed on this design. They were exercised only with a stand-in for the router, against which the checks for unrouted nets, for router violations and the retry on two named pins each stopped the stage as intended. The memory check stopped one start at 22.7 GB available while another detailed route was running, and the run began after that route had ended.
- The run used the stage before its slew and capacitance step was added. With the step, the stage reports 0 slew and 0 capacitance violations on this design and makes the same two swaps and the same nine nets to route (checked up to detailed route), but the full run was not repeated.

Third routed design
-------------------

On the third routed design the stage found no timing to mend (setup +10.0 ps, hold +1.2 ps) but 22 slew violations on one net, and its repair never routed clean. ``signoff_run3.rst`` records the three attempts. The stage now falls back to the unchanged routed database when the router stops a second time or leaves violations, and marks the copy with the current time, since a copy keeps the source's date and make would otherwise run the stage again.

The cause of the DRT-1231 stop, a kept wire cut on a gcell line inside a scan flop's pin metal, and the fix are in ``eco_fix.rst``. With it the stage repaired ``net7769`` on the third design with one buffer and routed clean.

Final design
------------

The clean rebuild (``signoff_run4.rst``, commit ade2ec1) reached the ECO stage with no slew or capacitance violation, setup +5.7 ps at SS and hold -1.4 ps at FF, on one scan path into a lane accumulator. That is a small real change on the final database, and the stage made it::

   eco: before, func setup at SS wns 5.7 tns 0.0 ps, hold at FF wns -1.4 ps
   eco: before, 0 slew and 0 capacitance violations
   eco: hold repaired, func setup at SS wns 5.7 tns 0.0 ps, hold at FF wns 5.3 ps
   eco: 8 new cells padded by one site
   eco: 0 cells resized, 8 added, 0 removed, 0 moved, 16 nets to route again
   eco: 41 kept nets end on pin metal at a gcell line, routed again
   eco: 0 violations after detailed route
   eco: after, func setup at SS wns 5.5 tns 0.0 ps, hold at FF wns 5.1 ps
   eco: after, 0 slew and 0 capacitance violations

The router ended its six passes with 464, 111, 85, 2, 2 and 0 violations. The repair session took 1,413 s on 8 threads with a peak of 25.2 GB. When the stage ran again on the same routed database with the hold step of ``eco_fix.rst`` added (which this case does not reach, since hold was below zero), it wrote a database of the same content, so the finish stage did not run again. Sign-off then timed the written database at +5.5 ps setup at SS and +5.1 ps hold at FF, the stage's own figures to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO stage
   * - setup WNS at SS (func)
     - +5.7 ps
     - +5.5 ps
   * - hold WNS at FF (func)
     - -1.4 ps
     - +5.1 ps
   * - slew over 0.32 ns
     - 0
     - 0
   * - cells added
     -
     - 8 hold buffers
   * - router violations
     - 0
     - 0
