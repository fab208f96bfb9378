Slew on the interpolator select: estimate against extraction
=============================================================

The third routed design missed the 0.32 ns slew limit on 22 sinks of one net, ``net7769`` (353 ps at FF, 334 ps at SS, ``signoff_run3.rst``). Before changing the flow we measured how the route stage's global-route estimate compares with extraction, whether its repair judges the FF corner, and why placement left one buffer on 56 gates.

What was run
------------

``flow/electrical_report.tcl`` lists every pin within a given share of its slew or capacitance limit at SS and FF, with its net. We ran it twice on the third design, with a 60% window so that both lists hold the same nets:

* on ``6_1_global_route.odb`` (the route stage's database before detailed routing) with ``estimate_parasitics -global_routing``, the parasitics that the stage repairs on;
* on ``6_route.odb`` with the SS and FF SPEF of the third sign-off run (``build/signoff/run3/parasitics``), which sign-off times.

The SPEF is the same network at every corner (the platform has one set of extraction rules), so a ratio between the two lists is the estimate's error on that net and corner. For each corner we took the 21 nets with the highest extracted slew and divided the extracted worst-sink slew by the estimated one. Capacitance was never within 30% of a limit in either list, so the table has slew only.

Estimate against extraction
---------------------------

.. list-table:: Worst-sink slew of the 21 worst nets (ps)
   :header-rows: 1

   * - corner
     - ``net7769`` estimate, extracted
     - ratio on the 21 nets, min / mean / max
     - kind of net
   * - SS
     - 315.5, 333.9
     - 0.94 / 0.98 / 1.06
     - lane-feeder clones (SDFHx1, 24 sinks) and the select
   * - FF
     - 330.0, 353.2
     - 0.97 / 1.18 / 1.36
     - long buffered nets from the route stage's own repair

At SS the worst nets are the cloned lane-feeder registers, whose slew comes from their weak drivers, and the estimate is close. At FF the drivers are strong, the slew at the far sinks is mostly wire RC, and the estimate reads low by up to a third (``net12131``: 174 ps estimated, 236 ps extracted; ``net9556``: 228 and 264 ps). ``net7769`` is the only net over the limit on either list.

Does the repair judge FF
------------------------

Yes. In a session on ``6_1_global_route.odb`` with the stage's own settings, the estimate had 15 pins over the limit, all at FF (the worst SS sink was 315.5 ps). ``repair_design -slew_margin 10 -cap_margin 10`` found them and fixed them::

   viol slew before: 15
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 5 nets.
   viol slew after: 0

So the repair was right on the parasitics it saw. We then replayed the route stage from ``5_cts.odb`` on 6 threads and printed ``net7769`` after each step::

   probe: after global route net7769 slow worst pin slew 276.29 ps
   probe: after global route net7769 fast worst pin slew 285.30 ps
   probe: after repair_design net7769 slow worst pin slew 276.13 ps
   probe: after repair_design net7769 fast worst pin slew 285.32 ps
   probe: after legalize violations 15
   probe: after legalize net7769 slow worst pin slew 315.54 ps

At the repair the net was under the 288 ps that the 10% margin allows. Legalizing the 93 new buffers moved cells, the incremental global route rerouted the moved nets, and the select grew to 316 ps at SS and 330 ps at FF. Nothing in the stage checked the limits again before the router, and extraction added the 7% that FF shows above.

Why one buffer for 56 gates
---------------------------

The net is not a register output. ``u_search.stage3_valid_reg`` (cloned by ``flow/clone.py``, via a BUFx4f) and ``u_search.stage3_slot_reg`` meet in a NOR2 (``_60800_``), whose output selects the slot's previous row in every lane of the interpolator. The cloning script splits register outputs only, so it never sees this decode. Placement repair has no fanout bound and buffered the decode for slew and capacitance on placement estimates, where one BUFx10 (``place7769``) on 56 gates met both. After placement repair 248 signal nets have more than 24 sinks, most of them buffer nets of the select and weight broadcasts. The decode structure is not the cause of the miss (its slew at the driver is 82 ps), so the RTL was left as it is.

Fix
---

``flow/route.tcl`` (commit ade2ec1):

* repairs slew and capacitance to 73% of the limit (``-slew_margin 27``), from the worst ratio of 1.36 above;
* repeats the repair on the final global route, after timing repair and the incremental routes, and repairs setup again where that costs slack;
* prints the pins still above 73% of a limit at each corner before detailed routing.

A trial of the new stage to global route on the third design's ``5_cts.odb`` (4 threads) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - old stage
     - new stage
   * - first repair
     - 93 buffers in 46 nets
     - 370 buffers in 167 nets
   * - second repair
     - none
     - 17 buffers in 9 nets
   * - setup WNS at SS, after repair (estimate)
     - -2.5 ps
     - +0.2 ps
   * - hold WNS at FF, after repair (estimate)
     - +10.0 ps
     - +6.8 ps
   * - pins above 73% of a limit, SS / FF
     - not reported
     - 4 / 4 (one net, ``_42772_``, 252 ps estimated and 194 ps extracted on the old design)

The trial stopped before detailed routing, so its extracted slew was not measured. The clean rebuild in ``signoff_run4.rst`` is the run that shows the fix.

Not checked: whether a fanout bound in placement repair would have served as well, and ratios on nets below the 21 worst of each corner.
