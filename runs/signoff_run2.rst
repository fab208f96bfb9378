Second routed design and whole sign-off run
===========================================

This run rebuilt the design in a fresh build folder with ``make gds`` from commit d783bdc, which adds three changes to the first routed design (``signoff_run1.rst``): the second cloning step (feeders cloned past their buffer trees), the port buffers on the scan outputs, and the stronger power grid of commit c06e493. The whole ``signoff run`` in both modes then ran with the committed configuration, the routed files named under ``[files]``. Placement to GDS took 57 minutes on 6 threads (detailed routing 40 of them) and sign-off 9 minutes on 8 cores.

The verdict was ``SIGNOFF FAIL`` with 25 checks passed. The two failures were pending rows that had nothing left under them (``electrical:port_buffers`` and ``rtl``), so both rows were removed::

   SIGNOFF FAIL osoyoos_me (not signed off): 25 passed; failed: rtl, electrical; open: slack, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup WNS at SS (func)
     - -11.4 ps, 6 endpoints
     - -1.3 ps, 2 endpoints
   * - setup TNS at SS
     - -36 ps
     - -2.0 ps
   * - hold WNS at FF
     - +4.0 ps
     - +6.0 ps
   * - port registers from the mean clock arrival, SS
     - 11.9 ps
     - 7.8 ps
   * - clock skew, latency at SS
     - 58 ps, 325 ps
     - 41 ps, 325 ps
   * - scan outputs without a port buffer
     - 8
     - 0
   * - registers differing from the RTL
     - 313
     - 0
   * - worst lane feeder, sinks past buffers
     - 279
     - 24
   * - static IR drop, VDD and VSS
     - 1.42%, 1.36%
     - 0.83%, 0.78%
   * - power on the workload (TT)
     - 56.4 mW
     - 56.4 mW
   * - placed cells, utilization
     - 52,078, 60.4%
     - 52,178, 60.4%
   * - router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0

The comparison with the RTL now passes. Synthesis still removes the two constant rank registers, so the first run's failure came from the first cloning step's copies of ``stage3_step[0]``, which found no partner.

The remaining setup miss is 1.3 ps on two paths from an SRAM read into the aligner. The SRAM's delay there is its typical view derated by 1.4, so the figure is an estimate. It is left for a scripted ECO stage on the routed database, which is not written yet.

The project's own checks ran on the routed database and all pass: ``check-scan`` (eight chains, 0 mismatches), ``check-util`` (60.4%, SLVT 0.6%), ``check-fanout`` (24 sinks past buffers at most) and ``check-stages`` (141 ps spread with propagated clocks and placement parasitics, limit 168 ps). ``check-reset`` passes on the RTL.

Not done: the hand-off views of this design (``make views``) were not written, because the back-end scripts changed after the run and the views target would have rebuilt the tree and routing. ``runs/signoff.csv`` was not recorded.
