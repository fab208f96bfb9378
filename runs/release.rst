Release 1.0
===========

Release 1.0 is commit 940a2e4. Commits 33397af to fcc60ea changed its RTL, bench and flow in place for release 1.1, and commit 1696d1c returned ``rtl/``, ``tb/``, ``constraints/`` and ``flow/`` to their content at 940a2e4, which the lock now holds by checksum. Release 1.1 has lived in ``eco/clamp_flags/`` since (``eco_layout.rst``).

Release bars
------------

``signoff run signoff/osoyoos_me.toml --release`` ran on 2026-12-23 on the database of the clean rebuild (``signoff_run4.rst``), in its folder brought to commit 940a2e4. It planted each fault of ``signoff/osoyoos_me.faults.toml`` in a copy of the project, so every own check was seen failing on its bad input in the release run itself::

   reset_unreset_result_queue | the command exited with 2 and printed 'X: result_valid'
   util_slvt_everywhere | the command exited with 2 and printed 'check-util: FAIL, utilization'
   fanout_clone_merged | the command exited with 2 and printed 'check-fanout: FAIL, worst fanout'
   stages_argmin_rvt | the command exited with 2 and printed 'check-stages: FAIL, spread'
   scan_enable_tied_low | the command exited with 2 and printed 'MISMATCH chain'
   floorplan_wide_outline | the command exited with 2 and printed 'check: FAIL outline'
   PASS  faults       6 of 6 items passed, 143 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS osoyoos_me: 30 passed; not applicable: lock, frozen, antenna, levels

It took 12 min 27 s with a peak of 9.0 GB. Nothing is open, and ``signoff/pending`` no longer exists.

Clean checkout of the release commit
------------------------------------

A fresh clone of commit 940a2e4 with no build folder ran ``make signoff`` on 2026-12-23, from 04:47 UTC, in 1 h 43 min with a peak of 24.7 GB, on a machine that was also running other jobs for part of that time. It rebuilt every stage from synthesis to GDS, the ECO stage and the views, ran the whole sign-off run in both modes, and ran the own checks::

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 3 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS osoyoos_me: 30 passed; not applicable: lock, frozen, antenna, levels
   check-reset: PASS, 0 X or Z on control outputs in 282 samples after power-up, core reset and register-port reset
   check-scan: PASS, 0 mismatches shifting 80 bits through 8 chains of 1107/1107/1107/1108/1107/1107/1108/184 registers, 0 scan flops off the chains, 0 flops without scan
   check-util: PASS, utilization 60.6% (ceiling 65%), SLVT 0.7% (ceiling 35%)
   check-fanout: PASS, worst fanout 24 sinks past buffers (u_search.stage1_left[5]_reg_clone10), 0 registers over 24
   check-stages: PASS, spread 152.2 ps between stage 8 (1152.4 ps) and stage 4 (1000.2 ps), limit 168 ps (20% of 841.7 ps), propagated clocks, parasitics estimated from placement

Its figures equal those of ``signoff_run4.rst`` (setup +5.5 ps at SS, hold +5.1 ps at FF, 53,101 cells, 56.8 mW, IR 0.83%), and the views it built equal the committed ones byte for byte. The databases up to the clock tree are byte for byte those of the first clean rebuild. The routed databases differ in their bytes, with the same wire and via totals and the same timing. The ECO stage again added eight hold buffers and routed clean.

.. list-table:: Wall time of the main steps (8 threads for the back end)
   :header-rows: 1

   * - step
     - wall time
   * - synthesis to repaired placement
     - 270 s
   * - clock trees
     - 201 s
   * - route
     - 3,040 s
   * - ECO (extraction, repair and route)
     - 1,558 s
   * - finish and views
     - 473 s
   * - ``signoff run``, own checks
     - 540 s, 95 s

Not run on this checkout: ``signoff run --release``, which ran on the first clean rebuild's database at the same commit (above). The lock check had no locked limits beside the clone, as in ``signoff_run4.rst``.
