ECO stage on the third routed design: DRT-1231 and the slew repair
==================================================================

The third routed design misses the 0.32 ns slew limit on 22 sinks of ``net7769``, where a BUFx10 from placement repair (``place7769``) carries a decoded select of the interpolator to 56 gates (worst 353 ps at FF, 334 ps at SS). The ECO stage (``make eco``) had repaired it three times, and each time the incremental detailed route stopped with DRT-1231 on the same scan enable pin, whatever was added (see "Third routed design, ECO attempts and whole sign-off run", section ECO attempts). This record gives the cause, the change to the stage and a run that routes clean.

Cause
-----

The router stopped in its third pass::

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_search.g_lane\[12\].u_lane.magnitude\[6\]_reg/SE does not have access point

The pin itself was never short of access points. Pin access found one for every pin before the repair and after it, and the preferred point of this one stayed where it was::

   #stdCellPinNoAp        = 0
   SE preferred access point 225 153 M1      (6_route.odb, and pin_access on the edited database)

Nothing else around the flop moved either. Its row and the rows above and below hold the same cells, fill and decap after removal, repair, legalization and refill (a DECAPx2 to the left at 87.372 um, a DECAPx4 to the right at 89.046 um). The ECO keeps the ``scan_en`` case, so ``repair_design`` never touched the enable tree: no enable net was among those routed again, and the 182 guides of ``net12108``, the enable net of this flop, are the same before and after.

The cause is in the routed wire that the ECO kept. SDFHx1 joins the two M1 halves of SE with an M2 strap inside the cell (x = 87.907 to 88.925 um here, at y = 66.915 um). The route stage reached the pin by running ``net12108`` along that strap on M2, and the router cut that wire at x = 88.920 um::

   NEW M2 ( 88893 66915 0 ) ( 88920 * )
   NEW M2 ( 88920 66915 0 ) ( 89037 * )
   NEW M2 ( 89037 66915 ) VIA23

The gcell grid is 570 nm (``GCELLGRID X 0 DO 318 STEP 570``), so 88.920 um is gcell line 156, and 156 = 7k + 2. That is the edge of the 7-gcell workers of the router's third pass, which start five gcells before the origin. A worker that starts at this line finds the SE pin through the wire's end, which lies on the strap, but every access point of the pin lies on M1 west of the line (the preferred one at 87.921 um, and the east M1 bar of SE ends at 88.920 um). The router sets up the pin without an access point and stops. DRT-1231 is raised in the router's set-up of a net's pins (``FlexDRWorker::initNet_term``, found through the binary's symbols). The route stage never ran that pass over the spot again after making the cut. In each ECO attempt the third pass had violations to clear in that worker, whatever the repair had added elsewhere, and met the cut.

The routed database holds 44 such nets: a wire end lies exactly on a gcell line and on the pin metal above M1 that SDFHx1 (D, SI, SE) carries. All but two of the cuts lie on lines 7k + 2 or 7k + 5, which are the worker edges of the router's third and second passes. Only ``magnitude[6]_reg/SE`` stopped a run, probably because for the others an access point is left on the far side of the line. The retry in the stage could not recover from the stop. It ran in the same session, and the router carried its state over from the failed run (no "Reading design", and the first pass began with the 91 violations left at the stop).

A second flaw made the change much larger than needed. ``repair_design`` times every net on its global route. That put 26 SRAM write-data nets over the limit, although extracted they pass, and the stage added 41 buffers in 27 nets where one net was over.

Fix
---

``flow/eco.tcl`` now does two things differently:

- Before the detailed route, it decodes every kept wire that reaches pin metal above M1 on a std cell. Any net with a wire point on a gcell line inside that metal loses its wire and is routed again from its guides, so that no pass can meet the pin from the wrong side. On this design that is 44 nets, found in about 5 s.
- It finds the nets over a slew or capacitance limit on the extracted parasitics (``report_check_types -violators``) and sets every other net dont_touch while ``repair_design`` runs. Because no other net can be reached, the margin could be raised from 1% to 20%, which covers the global route's optimism on this net (330 ps estimated against 353 ps extracted).

A block that is routed again also has hold below 2 ps repaired to 2 ps. The first clean run moved the worst hold at FF from +1.2 to +0.9 ps on the same scan path (``stage6_valid_x[1]_reg`` to ``g_lane[10].u_lane.total0[1]_reg/SI``). The router had rewired clock nets while clearing its violations, and the launching clock buffer became 0.2 ps faster. A stage that finds nothing to repair still copies ``6_route.odb`` unchanged. The retry after a DRT-1231 is kept as it was, since the check before the route now removes its cause.

The run
-------

The stage ran on copies of ``6_route.odb``, ``6_eco_route.spef`` and the unpacked Liberty views in a build folder of its own, with ``make -o .../6_route.odb BUILD_DIR=... BACKEND_THREADS=6 .../6_eco.odb``. No upstream stage was rebuilt. Two runs were made. The first had the two changes above and routed clean, but ended with hold at +0.9 ps. The second added the hold step.

The second run repaired one net and one hold path, and routed clean in its fourth pass (372, 121, 93, 0 violations)::

   eco: nets over a limit: net7769
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 0 cells resized, 2 added, 0 removed, 0 moved, 4 nets to route again
   eco: 44 kept nets end on pin metal at a gcell line, routed again
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations after detailed route
   eco: after, func setup at SS wns 10.1 tns 0.0 ps, hold at FF wns 2.4 ps
   eco: after, 0 slew and 0 capacitance violations

``wire15643`` (BUFx16f) now drives 42 of the far sinks, and ``place7769`` keeps 15 loads. Every net is routed, the antenna report is empty, and the written database was extracted again and timed by the stage. The hold buffer sits on the path into ``g_lane[10].u_lane.total0[1]_reg/SI``, the only endpoint below 2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - before (6_route.odb)
     - earlier attempts
     - first run
     - second run
   * - cells added
     -
     - 41 to 56 buffers
     - 1 buffer
     - 1 buffer, 1 hold buffer
   * - nets routed again
     -
     - 68
     - 2 changed, 44 cut on pin metal
     - 4 changed, 44 cut on pin metal
   * - router result
     - 0 violations
     - DRT-1231 in the third pass
     - 0 violations (384, 129, 100, 0)
     - 0 violations (372, 121, 93, 0)
   * - slew over 0.32 ns
     - 22 pins, worst 353 ps at FF
     -
     - 0
     - 0 (``_60915_/B`` 163 ps at FF, design worst 282 ps at SS)
   * - setup WNS at SS (func)
     - +10.0 ps
     -
     - +10.1 ps
     - +10.1 ps
   * - hold WNS at FF (func)
     - +1.2 ps
     -
     - +0.9 ps
     - +2.4 ps
   * - wire length, vias
     - 413,159 um, 529,680
     -
     -
     - 413,178 um, 529,717

The figures after the route are the stage's own, on its extraction with the platform's RCX rules, which equalled sign-off's extraction on this design before the repair. SRAM paths rest on the typical-only view derated by 1.4, so their share of these slacks is an estimate.

Run time and memory
-------------------

.. list-table::
   :header-rows: 1

   * - step (second run, 6 threads)
     - time
     - peak memory
   * - extraction session
     - 19 s
     - 0.4 GB
   * - repair session
     - 28 min
     - 24.0 GB
   * - of which pin access
     - 2 min 37 s
     - 3.4 GB
   * - of which detailed route
     - 22 min 31 s
     - 23.4 GB (router's own figure)

The first run took 27 min, of which 20 min 49 s in the detailed route, with the same peak.

Not checked
-----------

- The worker edges of each pass come from the router's default schedule, which the log does not print. We did not run the router on the unchanged database with only the third pass's tiling to show the stop without any ECO. The evidence for the cause is the cut's position on the gcell grid, the pass in which each run stopped, and the clean runs once those wires were routed again.
- The check routes again every net with a cut on pin metal at a gcell line, 44 here. Most of those were probably harmless, because access points are known only through each pin's preferred one. A cut that the ECO's own route leaves on a line that a later pass reuses is not caught, but that route ended in its fourth pass.
- The retry after a DRT-1231 still runs in the same session, where the router keeps its state from the failed run. It was not exercised.
- ``signoff run`` was not run on the result, and neither were the finish stage, the GDS, DRC, LVS or the hand-off views. The stage times func only, so shift mode was not timed.
- The number of nets that the router rewired beyond those routed again was not counted.
