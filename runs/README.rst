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
   * - first routed design and whole sign-off run (``signoff_run1.rst``)
     - placement faa2d9f, back end 88a91d4
     - GDS, sign-off in func and shift
     - -11.4
     - -36
     - +4.0 at FF
     - 0
     - 0
     - 52,078
     - 7,581 of cells, core 22,958
   * - second routed design and whole sign-off run (``signoff_run2.rst``)
     - d783bdc
     - GDS, sign-off in func and shift
     - -1.3
     - -2.0
     - +6.0 at FF
     - 0
     - 0
     - 52,178
     - 7,577 of cells, core 22,958
   * - ECO stage on the second routed design (``eco.rst``)
     - 363777f
     - ECO, sign-off timing only
     - +5.6
     - 0
     - +6.0 at FF
     - 0
     - 0
     - 52,178
     - unchanged, 2 Vt swaps
   * - third routed design, after the second review's RTL change, ECO attempts and whole sign-off run (``signoff_run3.rst``)
     - 4905439, ECO stage as landed after it
     - GDS, sign-off in func and shift, views
     - +10.0
     - 0
     - +1.2 at FF
     - 0
     - 0 (22 slew pins over)
     - 52,841
     - 7,685 of cells, core 23,083
   * - slew against extraction, route stage replayed to global route with two repair passes (``slew.rst``)
     - ade2ec1, on the third design's ``5_cts.odb``
     - global route
     - +0.2 (estimate)
     - 0
     - +6.8 at FF (estimate)
     - 0
     - not run
     - 53,093
     - 7,713 of cells
   * - ECO stage on the third routed design, slew repair of ``net7769`` routed clean (``eco_fix.rst``)
     - 3ddd37d, hold step after it
     - ECO, stage's own extraction
     - +10.1
     - 0
     - +2.4 at FF
     - 0
     - 0 (no slew pin over)
     - 52,843
     - 2 cells added
   * - clean rebuild to GDS, ECO hold repair, whole sign-off run and own checks (``signoff_run4.rst``)
     - ade2ec1
     - GDS, views, sign-off in func and shift
     - +5.5
     - 0
     - +5.1 at FF
     - 0
     - 0 (worst slew 262 ps)
     - 53,101
     - 7,713 of cells, core 23,083
   * - release: clean checkout, ``make signoff``, and ``signoff run --release`` (``release.rst``)
     - 940a2e4
     - GDS, views, sign-off in func and shift, release bars
     - +5.5
     - 0
     - +5.1 at FF
     - 0
     - 0 (worst slew 262 ps)
     - 53,101
     - 7,713 of cells, core 23,083
   * - release 1.1: functional ECO on the routed release 1.0, working build (``eco_clamp.rst``)
     - files of ab1a4ac, one comment aside
     - patch, route, timing ECO, GDS, views, sign-off
     - +5.6
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 53,159
     - 66 cells added, 8 removed
   * - release 1.1: clean ``make signoff`` with the locked limits beside the clone (``eco_clamp.rst``)
     - ab1a4ac
     - release 1.0 from 940a2e4, patch, route, timing ECO, GDS, views, sign-off
     - +5.6
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 53,159
     - 7,721 of cells, 66 added, 8 removed
   * - release 1.1 patch in ``eco/clamp_flags/`` on release 1.0 in place, working build (``eco_layout.rst``)
     - 19e4c6e
     - copy, patch, route, timing ECO, GDS, views, sign-off of both configurations
     - +5.6
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 53,159
     - database equal to ab1a4ac's
   * - both releases: clean ``make signoff`` of an export without history (``eco_layout.rst``)
     - 19e4c6e
     - release 1.0 to GDS and views, patched copy, release 1.1 to GDS and views, both sign-offs
     - +5.5 (1.0), +5.6 (1.1)
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 53,101 and 53,159
     - 7,713 and 7,721 of cells, 66 added, 8 removed
   * - release 1.2: RVT swap on the routed release 1.1, its sign-off (``leakage_recovery.rst``)
     - f6671c7
     - swap, GDS, views, sign-off
     - +6.0
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 53,159
     - 7,721 of cells, 38,741 swapped to RVT
   * - release 1.2 repaired, and all three releases: clean ``make signoff`` of an export without history (``leakage_recovery.rst``, Clean run)
     - 1a3624b
     - release 1.0 to GDS and views, release 1.1 to GDS and views, swap and repair, release 1.2 to GDS and views, three sign-offs
     - +5.5 (1.0), +5.6 (1.1), +6.0 (1.2)
     - 0
     - +5.1, +5.1 and +5.2 at FF
     - 0
     - 0
     - 53,101, 53,159 and 53,159
     - 38,740 swapped to RVT in release 1.2
   * - release 1.2 timed at the 1.3 GHz grade's 769.2 ps (``grade_1300.rst``, Release 1.2 at 769.2 ps)
     - b866be3
     - timing of the routed release 1.2, with SLVT swapped in a scratch session
     - -66.5 (-47.5 with 11,668 SLVT)
     - -87,048
     - not read
     - 0
     - 0
     - 53,159
     - 2,402 failing endpoints, 302 after SLVT
   * - release 2.0, release 1.0's ABC script (``grade_1300.rst``, Placement judgement)
     - b866be3
     - placement and repair
     - -6.0
     - -13.4
     - not run
     - not run
     - not run
     - 50,145
     - 13,600, 1,440 SLVT
   * - release 2.0, the grade's ABC script (``grade_1300.rst``)
     - b866be3
     - placement, clock tree, route, timing ECO
     - +4.0 placed, -0.5 after the tree, -0.2 after global route, +5.0 after the ECO
     - 0.0
     - +3.2 at FF
     - 0
     - 0
     - 49,238 placed, 54,143 routed
     - 13,657 placed, 1,133 SLVT routed
   * - release 2.0: leakage recovery and sign-off on the working build (``grade_1300.rst``, Sign-off of the working build)
     - ef2fe2b
     - swap and repair, GDS, views, sign-off
     - +5.0
     - 0
     - +3.2 at FF
     - 0
     - 0
     - 54,143
     - 7,934 of cells, 33,660 swapped to RVT
   * - all four releases: clean ``make -j2 signoff`` of an export without history (``grade_1300.rst``, Clean run of all four releases)
     - ff45727
     - releases 1.0, 1.1, 1.2 and 2.0 to GDS and views, four sign-offs and their own checks
     - +5.5 (1.0), +5.6 (1.1), +6.0 (1.2), +5.0 (2.0)
     - 0
     - +5.1, +5.1, +5.2 and +3.2 at FF
     - 0
     - 0
     - 53,101, 53,159, 53,159 and 54,143
     - 7,713, 7,721, 7,721 and 7,934 of cells; 3 h 48 min

   * - release 2.1 (2.0 mended), first patch, reset input 85 um away (``register_port.rst``)
     - 24b996b
     - patch, route, timing ECO entry (stopped)
     - -106.9
     - -14,919
     - +2.2 at FF
     - 0
     - 0
     - 54,141
     - 3 slew violations on ``_12245_``
   * - release 1.3 (1.2 mended): patch, route, sign-off on the working build (``register_port.rst``)
     - 24b996b
     - patch, route, GDS, views, sign-off and own checks
     - +5.9
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 53,156
     - 7,721 of cells; 4 added, 7 removed
   * - release 2.1 (2.0 mended): nearest-net move, route, sign-off on the working build (``register_port.rst``)
     - 6f842a8
     - patch, route, GDS, views, sign-off and own checks
     - +5.0
     - 0
     - +2.2 at FF
     - 0
     - 0
     - 54,141
     - 5 added, 7 removed

The cycle model (``cycle_model.rst``) decided the arbiter and the loop length before the RTL.

The RTL was frozen at commit 1aae354, after the first whole sign-off run showed no fault known to need an RTL change. From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit. The first was commit 4905439, for cases 8 and 10 of the second design review. The second, commit 33397af, added the clamp flags for the frame interpolator, and was made on the routed release 1.0 as a functional ECO (``eco_clamp.rst``). Since commit 19e4c6e that change is a patch in ``eco/clamp_flags/``, and ``rtl/`` holds release 1.0 again (``eco_layout.rst``).

``layout.png`` is the routed block of release 1.0, drawn by ``flow/layout_png.tcl`` and reduced, with the SRAM names, by ``make runs/layout.png``. ``patch.png`` rings the cells that release 1.1's patch added (``make runs/patch.png``). ``flavors.png`` marks the cells that kept LVT or SLVT in release 1.2 (``make runs/flavors.png``), and ``grade_1300.png`` those of release 2.0 (``make runs/grade_1300.png``). ``register_port.png`` rings the cells that release 1.3's patch added (``make port-picture``).
