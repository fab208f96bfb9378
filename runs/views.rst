Hand-off views of the third routed design
=========================================

The texture-unit integrator receives the block as a GDS, a LEF abstract, Liberty timing models at SS and FF, the routed netlist, SPEF at both corners, the SDC of the ``func`` and ``shift`` modes and a pin table. ``make views`` builds them from the final database, and ``make views-commit`` copies the small ones to ``views/``, where sign-off can compare them with a fresh build. This run built them from the third routed design (``6_final.odb`` with SHA-256 ``a9b1cf15...``, the ECO stage fallen back), copied into a build folder of its own, with ``make views`` on 4 threads, and then read the committed copies back with ``make check-views``.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
     - committed
   * - ``osoyoos_me.gds``
     - link to the finish stage's GDS with filler cells
     - no
   * - ``osoyoos_me.lef``
     - abstract with signal pins, supply pins at the bumps and obstructions by layer
     - yes
   * - ``osoyoos_me_slow.lib``, ``osoyoos_me_fast.lib``
     - functional-mode timing models, one session a corner
     - yes
   * - ``osoyoos_me.v``
     - routed netlist without filler, decap and tap cells
     - no
   * - ``osoyoos_me_slow.spef``, ``osoyoos_me_fast.spef``
     - extracted parasitics (one set of rules, so the same network twice)
     - no
   * - ``osoyoos_me_func.sdc``, ``osoyoos_me_shift.sdc``
     - each mode's SDC, self-contained
     - yes
   * - ``osoyoos_me.pins``
     - pin table: name, direction, edge, layer and centre
     - yes
   * - ``osoyoos_me.pin_order``
     - north pins as placed, checked against the texture cache's order
     - no

Each committed view starts with a line that names ``make views`` and ``flow/handoff.tcl``.

Abstract
--------

The tool's own abstract (``write_abstract_lef -bloat_occupied_layers``) made every M9 strap a supply pin and covered M8 and M9 whole, pins included. The abstract is now written by the views stage itself. Signal pins are taken from the database as they are. VDD and VSS get one port for each bump, holding the straps of the net under the 16 um pad on M9 and M8. The bump array is read from the header of the sign-off feed points, and each of the 184 feed points of a rail lies on a pin of its net::

   views: VDD 12 bumps, 24 M9 and 32 M8 pin shapes, 184 feed points on them
   views: VSS 12 bumps, 24 M9 and 32 M8 pin shapes, 184 feed points on them
   views: 455 signal pins, 359 on the north edge in the order of flow/pin_order.txt

M1 to M7 are obstructed over the whole die. On M8 and M9 the die less the pads is obstructed, cut into bands, and so are the other net's straps inside each pad, so the top can reach the block only at its bumps. The stage stops if the bands and pads do not tile the die exactly.

Timing models
-------------

Each model is written in a session of its own from the routed netlist and the SPEF, with the port drivers left out. Before writing, the session traces every data input forward to its first endpoints and every output back to its startpoints::

   views: slow 4 SRAMs, 361 data inputs reach 386 endpoints, 92 outputs come from 92 startpoints, 0 of them SRAM pins

So no arc of either model passes through an SRAM, and the models' headers say so. The SRAM paths stay inside the block, where they rest on the typical-only view and are estimates.

``write_timing_model`` takes no derate. A slow model written with the on-chip variation derates set to 1.0 was equal byte for byte to one written with 0.95 and 1.05. The top's own derates therefore apply to the models' delay arcs, while their setup and hold arcs carry none of the block's internal variation. The headers say this too.

SDC
---

The block's SDC sources the project's constraint files and the sign-off helper, and counts the port budgets from the clock arrival at the register nearest the mean (``-reference_pin``). The views stage reads it with every SDC command traced, and writes it out with every object named, whole buses as ``name[*]`` and the comments that stand above each command in its file, so the written reasons of the crossing exceptions are kept. The stage stops if a constraint file uses an SDC command that is not traced.

A budget at the top must be a number, so each one is counted from the clock port with the reference register's arrival added (inputs) or taken off (outputs). One file serves both corners, so ``-max`` takes the late arrival at SS and ``-min`` the early one at FF, and the SRAM derates take the lower early and the higher late figure of the two corners (0.85 and 1.4), as the route stage does.

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
     - late at SS
     - early at FF
   * - ``clk``
     - ``u_search.stage7_excluded[4]_reg``
     - 349.85 ps
     - 184.38 ps
   * - ``cfg_clk``
     - ``u_cfg_rst_sync.sync_stage1_reg``
     - 93.10 ps
     - 45.60 ps

Each mode's session then reads the written SDC back with the netlist and both SPEF files, and compares the worst setup slack at SS and the worst hold slack at FF of every path group, from the inputs and to the outputs, with the block's own SDC. All 14 matched within 0.01 ps in both modes, for example::

   views: func setup at SS worst 10.00 ps at u_search.u_interp.pixels[87]_reg/D, equal with both SDCs
   views: func hold at FF worst 1.21 ps at u_search.g_lane[10].u_lane.total0[1]_reg/SI, equal with both SDCs
   views: shift hold at FF worst 8.02 ps at u_search.u_interp.pixels[731]_reg/SI, equal with both SDCs

Hold at SS and setup at FF at the ports are off by the difference of the two corners' latencies (the mean ``clk`` latency is 325.0 ps at SS and 196.6 ps at FF). Both SDC headers state this.

Determinism
-----------

``make views`` ran twice in the same folder, the second time after its input hash was removed. Every view came out byte for byte the same, except the ``*DATE`` line of each SPEF, which ``write_spef`` always writes and which is not committed. The committed copies equal the second build.

Integrator's read
-----------------

``make check-views`` (``flow/read_views.tcl``) reads the committed views into a fresh OpenROAD session with the kit's technology and cell LEFs and its SS and FF Liberty, one session for each mode. It checks that the 455 signal pins agree in the LEF, both models and the pin table (direction, layer and centre), and that every supply row of the table is a bump port of the LEF. It then builds a top whose ports carry the block's names, each through a kit BUFx2 to the block's pin, places the block in R0 at (20, 20) um on a 221.764 x 170.680 um die, reads the mode's SDC and times a path into and a path out of the model at both corners::

   check-views: 455 signal pins agree in the LEF, both models and the pin table, 12 VDD and 12 VSS bump ports
   check-views: osoyoos_me placed at (20, 20) um on a 221.764 x 170.680 um top with 455 kit buffers
   check-views: func SDC read, clocks cfg_clk and clk at 4000.0 and 841.7 ps, 298 inner names skipped at the top
   check-views: func fill_data[0] into the model, setup at SS +275.3, hold at FF +23.5 ps (hold at SS -61.3, setup at FF +211.0 with the other corner's budgets)
   check-views: func result_valid out of the model, setup at SS +278.3, hold at FF +90.9 ps (hold at SS +302.7, setup at FF +513.0 with the other corner's budgets)
   check-views: PASS, func
   check-views: shift SDC read, clocks cfg_clk and clk at 10000.0 and 10000.0 ps, 298 inner names skipped at the top
   check-views: PASS, shift

At the top, the SDC's lines that name the block's inner pins and the SRAM's Liberty cell gave 296 pin warnings (STA-0363), 4 skipped exceptions (STA-0473) and 2 skipped SRAM derates (STA-0353), and no other SDC warning. Every port that the SDC names exists at the top.

.. list-table:: Port paths, block timed from its netlist and SPEF against the top through the model (ps)
   :header-rows: 1

   * - path
     - check
     - block
     - top
   * - into ``fill_data[0]``
     - setup at SS
     - +266.7
     - +275.3
   * - into ``fill_data[0]``
     - hold at FF
     - +12.6
     - +23.5
   * - out of ``result_valid``
     - setup at SS
     - +318.1
     - +278.3
   * - out of ``result_valid``
     - hold at FF
     - +58.6
     - +90.9

The output path at the top has two kit buffers that the block's own timing lacks, on the clock (26 ps at SS) and on the data, so it loses setup and gains hold. The input path has one on each side, which nearly cancel. The 10.9 ps of hold that the input path gains at FF is mostly the block's internal on-chip variation, which the model's hold arc does not carry, so hold through the model is optimistic by about that much.

The check failed on bad inputs, each with a non-zero exit: ``make check-views-selftest`` removes ``fill_valid`` from a copy of the LEF, and two more copies were read by hand.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - LEF without ``fill_valid`` (``make check-views-selftest``)
     - ``check-views: FAIL, pin fill_valid is in the slow model but not in the LEF``
   * - no ``func`` SDC
     - ``check-views: FAIL, no readable .../osoyoos_me_func.sdc``
   * - LEF cut short
     - ``check-views: FAIL, the LEF does not read: ODB-0292``

Not checked
-----------

- The GDS was not read back or compared with the LEF, and the netlist view was not read by any tool. The SPEF files were read only by the views stage's own SDC sessions.
- No path was timed through the models in shift mode, since both are functional only. The shift SDC was read at the top and checked against the block's SDC on the netlist.
- The views were read by OpenROAD alone. No flat timing of the netlist inside a top was tried.
- The ``[[rebuilt]]`` entries for these views wait in ``signoff/rebuilt.toml.txt`` and were not run by sign-off. The configuration with them added passed ``signoff validate``.
- The views describe the block with its open slew miss (22 pins of one net, worst 353 ps at FF).
- Determinism was checked at 4 threads only. Below their header, the models also equal those that the previous views script wrote from the same database in the main build folder, at a thread count that its logs do not record.
