First routed design and whole sign-off run
==========================================

This was the first pass of the design through the clock tree, routing, fill and GDS, and the first whole ``signoff run`` in both modes. The routed database was built by the back-end stages (``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl``) from the repaired placement of commit faa2d9f, which still had the first cloning step and the first power grid. The sign-off configuration was that of commit d783bdc with the feed points of the first grid (``git show 7e78ad3:signoff/osoyoos_me.power.toml``) and the routed files named under ``[files]``. The run took 11 minutes on 8 cores.

Back end
--------

The clock tree has a trunk of three BUFx16f from the ``clk`` pin on the west edge to the core centre, and the tree builder works below it with BUFx12 and BUFx8 on the trunk's tap, on each clock gate's output and on the ``cfg_clk`` pin. The SRAM clock pins were disconnected while the tree was built and then hung on the register tree, each through a buffer of its own. Post-tree repair read the SDC again, at SS and FF together, and inserted 3,064 hold buffers. Global routing had no overflow (26% of the M2 to M7 resources), and detailed routing converged from 11,937 violations after the first iteration to 0.

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing)
     - after the tree
     - after global route and repair
   * - setup WNS at SS
     - -0.7 ps
     - -0.4 ps
   * - hold WNS at SS and FF
     - +12.1 and +8.8 ps
     - +16.6 and +9.9 ps
   * - clk mean insertion at SS, spread
     - 341.5 ps, 43.8 ps
     - 348.0 ps, 49.0 ps
   * - port registers from the mean, SS
     - 8.0 ps
     - 10.8 ps

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 25 checks passed::

   SIGNOFF FAIL osoyoos_me (not signed off): 25 passed; failed: rtl, electrical, record; open: slack

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - slack
     - open
     - setup at SS in func -11.4 ps on 6 of 16,769 endpoints (TNS -36 ps), ``stage1_left[4]`` to ``u_aligner.span[40]``; hold +4.0 ps at FF, +27.3 ps at SS; shift mode met
   * - electrical
     - fail
     - ``scan_out[0..7]`` met the chain's last flop with no port buffer
   * - rtl
     - fail
     - 313 of 7,858 registers' next states differ, every one of them through two RTL registers that synthesis removed (``u_argmin.first_key[97]`` and ``[137]``, rank bits that never change) and nine clones of ``stage3_step[0]`` that found no partner
   * - record
     - error
     - ``runs/signoff.csv`` has no row yet
   * - equiv, crossings, structure, gatesim
     - pass
     - the routed netlist equals the synthesized one, cloning included
   * - clocks
     - pass
     - port registers within 11.9 ps of the mean at SS (limit 30), clock slew 18.4 ps at TT (limit 60)
   * - power, ir
     - pass
     - 56.4 mW on the ``workload`` run at TT; 1.42% on VDD and 1.36% on VSS (limit 3%)
   * - routing, drc, lvs
     - pass
     - 0 router violations, 0 DRC markers beyond those that stock blocks show, LVS by tracing
   * - bench, coverage, mutants, goals
     - pass
     - 70 cycles a block, step gap 12, coverage 100%, mutants 30 of 30 and 20 of 20

The placed design had 52,078 cells (cells without fill, decap and taps) and 60.4% utilization, with 404,645 um of signal wire.

Causes and fixes
----------------

The scan outputs had no port buffer because placement buffered the ports while ``scan_out`` was still tied low, and stitching then connected the last flop of each chain straight to the pin. Stitching now removes the tie and its buffer and drives each pin through a BUFx4 (commit d783bdc).

The setup miss is 11 ps on the aligner's select, a lane feeder whose clones the first cloning step had left behind a synthesized buffer tree. The second cloning step (commit 8cf2d49) removes those trees. The remaining miss is for an ECO stage on the routed database.

The static drop was 1.42% with the first grid and the real workload, well inside 3%. The flat-activity estimate that led to the stronger grid of commit c06e493 (3.44%) overstated the activity, so the new grid is margin rather than a fix.

The ``rtl`` failure is open. ``equiv`` proves the routed netlist equal to the synthesized one, so the difference lies between the RTL and synthesis: two rank bits of the argmin's first stage are constant for every step and pass, synthesis removed their registers, and the comparison cannot pair what they feed. The clones of ``stage3_step[0]`` came from the first cloning step. Both are to be judged again on the next routed design before any RTL change.

Not checked
-----------

The hand-off views (LEF, Liberty, SPEF) were written by ``make views`` but were not compared with anything. ``runs/signoff.csv`` was not recorded, because this routed design is not the one to keep.
