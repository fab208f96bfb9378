Release 1.1 as a patch on release 1.0 in place
==============================================

Release 1.1 was first signed off with its RTL change in ``rtl/`` and release 1.0 rebuilt from the history (``eco_clamp.rst``). That left ``rtl/``, ``tb/`` and ``flow/`` unable to build the database that the texture unit has placed, and an export of the repository without its history could build neither release. Now release 1.0 is held in place and release 1.1 is a patch on it, as the requirements ask of an ECO.

What moved
----------

``rtl/``, ``tb/``, ``constraints/`` and ``flow/`` are again exactly as at commit 940a2e4, and so are the model, the cases, the design file, ``signoff/osoyoos_me.toml`` and the views in ``views/`` (commit 1696d1c). ``signoff run --only lock`` compares the first four folders with the checksums in the lock. The own checks keep release 1.1's review fixes. ``make check-scan`` now takes its chain record by name, so that release 1.0's final database is judged against the record that its placement wrote (``build/flow/4_place.chains``).

``eco/clamp_flags/`` holds the change (commit 19e4c6e):

* ``rtl.patch``, the RTL change of commit 33397af, and ``test.patch``, the bench, model, model tests, case generator and regenerated cases of commit 1b2602c. The bench in the patch takes ``+cases=`` to find the copy's cases, since every bench run starts at the project's root.
* ``eco.mk``, whose ``clamp-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to ``build/clamp_flags/src`` and applies both patches with ``patch -p1 --fuzz=0``. A hunk that fails, needs fuzz or lands at an offset fails the step. The fault ``clamp_release_rtl_changed`` widens an input of the release's sequencer and sees the step fail.
* the patch, route, report and picture scripts, unchanged but for paths, and ``detail_route.tcl``, the detailed-route handling that the patch route shares with the release's timing ECO. ``flow/eco.tcl`` keeps its own inline copy as release 1.0 has it, so the ECO keeps this one.
* ``design.json`` of the patched copy, and the committed views of release 1.1.

The copy is synthesized by ``flow/synth.tcl`` run in the copy's folder. The patched routed database is written as ``build/clamp_flags/6_route.odb``, so that ``flow/eco.tcl`` and ``flow/finish.tcl`` run on it unchanged, and the views come from ``flow/handoff.tcl``.

``signoff/osoyoos_me_clamp.toml`` signs off release 1.1. It includes the locked limits, the power file and faults of its own, names the patched copy's netlist, RTL and bench, holds ``[frozen]`` on ``build/flow/6_final.odb`` with each new clock sink and removed cell listed under ``except``, and has goals on the size of the change that ``doc/plan.rst`` (Release 1.1 change) derives from the gate count of the RTL change: at most 100 cells added, 10 removed, none moved or resized and 440 nets rerouted. ``make check-patch`` no longer tests that base cells stay in place, since ``[frozen]`` does.

Working build
-------------

The release 1.0 database of the earlier clean build of 940a2e4 was up to date for the restored flow, since every stage's input hashes matched. On it the copy's synthesis gave a netlist byte-equal to the one signed off at ab1a4ac, and the ECO stages gave a final database equal to ab1a4ac's in every instance (master, location, orientation) and in every net's wire, a final netlist and chain record byte-equal to it, and the six committed views byte for byte. ``signoff run signoff/osoyoos_me_clamp.toml`` on it gave SIGNOFF PASS with 31 passed, and ``signoff run signoff/osoyoos_me.toml`` SIGNOFF PASS with 31 passed.

Clean run
---------

``git archive`` wrote commit 19e4c6e into an empty folder, with no history and no build folder, and the lock (the limits and the checksum list) beside it. ``make signoff SIGNOFF_FLAGS=--record`` ran there on 2026-12-23 from 16:49 UTC, in 2 h 34 min with a peak of 24.5 GB, on a machine that was also running a working sign-off and a CI run for part of that time. It built release 1.0 from synthesis to GDS and views, the patched copy and release 1.1 to GDS and views, then signed off release 1.1 and release 1.0, each with its own checks::

   clamp-source: eco/clamp_flags/rtl.patch applied, 5 files
   clamp-source: eco/clamp_flags/test.patch applied, 11 files
   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  rebuilt      6 of 6 items passed
   SIGNOFF PASS osoyoos_me_clamp: 31 passed; not applicable: antenna, levels, record
   check-scan: PASS, 0 mismatches shifting 80 bits through 8 chains of 1107/1107/1107/1108/1109/1115/1108/184 registers, 0 scan flops off the chains, 0 flops without scan
   check-patch: PASS, 66 cells added, 8 removed, 0 resized, 153 nets changed, farthest cell 5.0 um (ceiling 15 um)
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   SIGNOFF PASS osoyoos_me: 30 passed; not applicable: frozen, antenna, levels, record
   check-scan: PASS, 0 mismatches shifting 80 bits through 8 chains of 1107/1107/1107/1108/1107/1107/1108/184 registers, 0 scan flops off the chains, 0 flops without scan

check-reset, check-util, check-fanout and check-stages passed on both databases (60.6% and 60.7% utilization, 0.7% SLVT, fanout 24, 152.2 ps stage spread). ``record`` was not compared because ``--record`` wrote each configuration's rows of ``runs/signoff.csv``. The lock check of release 1.1's configuration compared the 60 locked files. It has no ``limits`` item, since no locked limits file carries that configuration's name, so that it includes the same locked ``signoff/osoyoos_me.limits.toml`` is seen in the file, not checked by the command.

``signoff run --release`` then ran on both configurations in the same folder, side by side, on 2026-12-23 from 19:29 UTC. Each planted its faults in a copy of the project and its build, and compared the record that the clean run had just written::

   SIGNOFF PASS osoyoos_me_clamp: 32 passed; not applicable: antenna, levels
   clamp_release_rtl_changed | the command exited with 2 and printed 'clamp-source: FAIL, eco/clamp_flags/rtl.patch does not apply exactly'
   clamp_patch_cell_far | the command exited with 2 and printed 'check-patch: FAIL, '
   clamp_scan_record_lengthened | the command exited with 2 and printed 'check-scan: FAIL, chain 0 disagrees with build/clamp_flags/6_final.chains'
   (and the reset, scan enable, SLVT, fanout and stage faults of the patched copy: 8 of 8 caught)
   SIGNOFF PASS osoyoos_me: 31 passed; not applicable: frozen, antenna, levels
   scan_record_lengthened | the command exited with 2 and printed 'check-scan: FAIL, chain 0 disagrees with build/flow/4_place.chains'
   (and the reset, scan enable, SLVT, fanout, stage and floorplan faults: 7 of 7 caught)

They took 20 min (release 1.1) and 23 min (release 1.0) with a peak of 9.0 GB each.

Comparison
----------

.. list-table:: Release 1.1 of this run against the one signed off at ab1a4ac (``eco_clamp.rst``)
   :header-rows: 1

   * - figure
     - ab1a4ac
     - this run
   * - cells added, removed, resized, moved
     - 66, 8, 0, 0
     - 66, 8, 0, 0
   * - nets rerouted
     - 220
     - 220
   * - setup at SS, hold at FF (func)
     - +5.6 ps, +5.1 ps
     - +5.6 ps, +5.1 ps
   * - hold at SS, setup at FF (func)
     - +26.3 ps, +208.4 ps
     - +26.3 ps, +208.4 ps
   * - placed cells, cell area
     - 53,159, 7,721.4 um2
     - 53,159, 7,721.4 um2
   * - power, IR drop (estimates)
     - 56.8 mW, 0.83%
     - 56.8 mW, 0.83%

The final database equals ab1a4ac's in every instance (master, location, orientation) and in every net's wire, compared by an OpenDB script, and the final netlist and chain record are byte-equal. The six committed views of release 1.1 equal the built ones byte for byte, and so do release 1.0's. Release 1.0's figures equal its record (``release.rst``): setup +5.5 ps at SS, hold +5.1 ps at FF, 53,101 cells, 56.8 mW, IR 0.83%, and its timing ECO again mended a -1.4 ps hold miss at FF with eight buffers.

.. list-table:: Wall time and peak memory of each part (8 threads for the back end, 4 for views)
   :header-rows: 1

   * - part
     - wall time
     - peak memory
   * - release 1.0, synthesis to final database
     - 5,273 s
     - 24.5 GB
   * - release 1.0 views
     - 541 s
     - 2.0 GB
   * - release 1.1, patched copy and its synthesis, patch, route, timing ECO, finish
     - 1,799 s
     - 22.7 GB
   * - release 1.1 views
     - 481 s
     - 2.0 GB
   * - sign-off run and own checks, release 1.1
     - 501 s and 103 s
     - 9.0 GB
   * - sign-off run and own checks, release 1.0
     - 463 s and 73 s
     - 9.0 GB

Detailed routing is most of the time: the release's route (2,856 s), its timing ECO (1,793 s) and the patch's route (1,588 s). Not run here: ``make check-views`` on the built views (it ran on the committed views of release 1.1 in the working folder and passed in both modes), and the pictures.
