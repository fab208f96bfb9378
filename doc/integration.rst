Integration notes
=================

Osoyoos-ME is placed in the texture unit as one flat hard macro, with its north edge against the texture cache. Its ports, handshakes, registers and reset timing are given in :doc:`interface` and are not repeated here.

The figures below are from the signed-off block, either from its sign-off run (run record "Clean rebuild and whole sign-off run") or from the hand-off views that ``make views`` wrote from the same database. Each table says which.

Placement
---------

The outline is fixed, and cells added during closure raise the utilization inside it rather than the outline. The block is placed in R0 only, because a mirrored block would reverse the north pin order and move its supply straps off the bump grid.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 181.764 x 130.68 um (23,752.9 um2), 1.39:1, long edge north
   * - core
     - 179.604 x 128.52 um, 1.08 um inside every die edge
   * - orientation
     - R0
   * - signal layers
     - M1 to M7, pins on M4 (west) and M5 (north and south)
   * - supply layers
     - M8 and M9 straps of the block, fed from M9 at the bumps
   * - pin shapes
     - 24 nm wide and 0.4 um deep, at the die edge

The north edge abuts the texture cache, and every north pin faces a texture-cache pin of the same name in the same order. The east edge has no pins. The pin list among the views gives every pin's centre in block coordinates.

.. list-table:: Pin sides (block coordinates, origin at the south-west corner of the die)
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - span
   * - north
     - M5
     - ``fill_valid``, ``fill_ready``, ``fill_ref``, ``fill_data[0]`` to ``[255]``, ``instr_valid``, ``instr_ready``, ``instr_data[0]`` to ``[47]``, ``result_valid``, ``result_ready``, ``result_data[0]`` to ``[47]``, west to east
     - x = 2.076 to 179.676 um, 359 pins at 0.48 to 0.528 um pitch
   * - west
     - M4
     - ``csr_rdata[31]`` to ``[0]``, ``csr_ack``, ``cfg_rst_n``, ``cfg_clk``, ``clk``, ``rst_n``, ``csr_req``, ``csr_we``, ``csr_addr[0]`` to ``[7]``, ``csr_wdata[0]`` to ``[31]``, south to north
     - y = 53.676 to 79.500 um, ``clk`` at 65.340 um (mid height)
   * - south
     - M5
     - ``scan_in[7]``, ``scan_out[7]``, then ``scan_in[i]``, ``scan_out[i]`` for chains 0 to 6 with ``scan_en`` between chains 3 and 4, west to east
     - x = 44.316 to 132.204 um

The block is fed on M9 at the GPU's bump sites, one VDD and one VSS bump every 50 um each way. The texture unit must place the block so that its bump grid lands on the points below. Each bump column has two 2 um M9 straps of its own net, 4.5 um apart and centred under the pad, running the block's height, and every M9 strap of the block lies under a bump. The sign-off run feeds each rail at 184 points on these straps under 16 um pads.

.. list-table:: Bumps in block coordinates
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
     - bumps
   * - VDD
     - 19.58 + 50 i, i = 0 to 3
     - 2.84 + 50 j, j = 0 to 2
     - 12
   * - VSS
     - 7.08 + 50 i, i = 0 to 3
     - 27.84 + 50 j, j = 0 to 2
     - 12

The texture unit's routing over the block must stay off M8 and M9, apart from its own supply connections at the bumps.

Clocks
------

Both clocks enter at the west edge and each drives a tree of its own inside the block. ``clk`` has a trunk from the pin to the die centre, and the SRAM clock pins hang on the register tree.

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - port budgets (functional)
   * - ``clk``
     - 841.7 ps (1.188 GHz), 25 ps setup and 8 ps hold uncertainty
     - 10 ns
     - north inputs arrive at most 380 ps after the edge, north outputs are needed 340 ps before the next one
   * - ``cfg_clk``
     - 4 ns (250 MHz), asynchronous to ``clk``, 120 ps setup uncertainty
     - 10 ns
     - 1.6 ns each way on the register port

The port budgets are counted from the mean arrival of the clock at the block's registers, not from the pin. The texture unit should therefore balance its tree with the ``clk`` pin taken as a sink whose insertion delay is that mean arrival, so that the block's port registers are clocked together with the texture cache's registers. At SS the pin must then see each edge about 328 ps ahead of those registers, and about 199 ps ahead at FF. Every north port goes straight into or out of a register, so the block adds no path from port to port. The Liberty models carry the trees as minimum and maximum clock-tree arcs on ``clk`` and ``cfg_clk``, written without a port driver.

.. list-table:: Clock arrival at the registers (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - source
   * - ``clk`` mean arrival
     - 327.7
     - 245.6
     - 198.6
     - sign-off run, clocks
   * - ``clk`` spread over all registers
     - 35.1
     - not written
     - 31.2
     - hand-off views
   * - ``clk`` port registers, furthest from the mean
     - 8.7
     - 6.9
     - 6.0
     - sign-off run, clocks
   * - ``cfg_clk`` mean arrival
     - 85.8
     - 62.2
     - 48.6
     - sign-off run, clocks
   * - ``cfg_clk`` spread over all registers
     - 6.5
     - not written
     - 5.2
     - hand-off views
   * - ``cfg_clk`` port registers, furthest from the mean
     - 3.5
     - 2.9
     - 2.6
     - sign-off run, clocks

The mean arrivals of the hand-off view sessions equal the sign-off run's at SS and FF. Clock slew at the registers was 20.9 ps at TT in the sign-off run.

In shift mode both clocks run at 10 ns and each chain stays on its own clock, so the two can be pulsed together or apart. The scan ports then have 3 ns each way, also from the mean arrival.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and pass a synchronizer of their own clock inside, so either can be used alone while the other domain runs. Each must be held low across at least four rising edges of its own running clock, and the edge-by-edge behaviour is in :doc:`interface` (Resets). At power-up both must be asserted.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps working
   * - ``rst_n``
     - both window buffers, the reference buffer, the instruction and result queues, both search slots, the window count and the counters, so anything in flight is lost, and ``STATUS.core_reset_seen`` is set by the first snapshot after the reset
     - the register port, with ``CONTROL.enable`` kept and reads returning the last snapshot taken before the reset
   * - ``cfg_rst_n``
     - ``CONTROL.enable``, so ``instr_ready`` falls, and ``STATUS.core_reset_seen``, with counters and buffer states reading 0 until the first snapshot after the reset
     - every instruction already taken, which runs to completion and delivers its result, and the fill and result ports

A beat carries no position, so the texture cache's fill and instruction sources must be reset with ``rst_n``. After it, each source drops any transfer that it holds, the first beat must be beat 0 of a new window, and the first instruction must be that window's first one. A source that keeps a beat or an instruction valid across the reset shifts every later window and pairs instructions with the wrong reference blocks, and no error is shown. Results still expected from before the reset will not come. Driver software sets ``CONTROL.enable`` again after every register-port reset, and it may load windows and reference blocks before it does.

The fill bus is in order, so the cache must also keep the two fill-order rules of :doc:`interface` (Fill), or the bus hangs.

Power
-----

The static IR drop that the specification limits to 3% per rail is the sum of the block's own drop and the drop of the texture unit's grid down to the bumps. The block's share, with every SRAM taken at 3 mW, is below, together with what remains for the texture unit. The sign-off run computed it at TT (0.7 V) with the power of the sustained workload.

.. list-table:: Static IR drop (sign-off run, ir)
   :header-rows: 1

   * - rail
     - block
     - left for the texture unit's grid
     - worst point in the block
   * - VDD
     - 0.83% (5.8 mV)
     - 2.17% (15.2 mV)
     - (36.0, 128.8) um, near the north edge
   * - VSS
     - 0.78% (5.4 mV)
     - 2.22% (15.6 mV)
     - (36.0, 1.6) um, at the south-west SRAM's clock buffer

.. list-table:: Power on the sustained workload, TT, functional mode at 1.188 GHz (sign-off run, power)
   :header-rows: 1

   * - part
     - mW
   * - leakage
     - 0.58
   * - dynamic, standard cells and SRAM Liberty views
     - 44.18
   * - SRAM allowance, 3 mW for each of the four
     - 12.00
   * - total
     - 56.76

The SRAMs account for 25.7 mW of the total, their Liberty views' 13.7 mW plus the allowance, and the clock network for 7.6 mW. The activity comes from a simulation without cell delays, so glitch power is left out. The Liberty models among the views carry no power or leakage, so the texture unit's power analysis must take its figures for the block from here.

Scan
----

Full scan has eight chains of ASAP7 scan flops, stitched by location after placement. Chains 0 to 6 hold every ``clk`` register and chain 7 every ``cfg_clk`` register, so no chain crosses clocks and no lockup latch is needed. The scan flops have only an inverted output, so the polarity of a chain depends on its length and buffering.

.. list-table:: Chains of the hand-off parts (the chain records of the routed databases of releases 1.3 and 2.1, compared with them by ``make port-check-1188-scan`` and ``make port-check-1300-scan``)
   :header-rows: 1

   * - chain
     - clock
     - release 1.3: registers
     - release 1.3: polarity
     - release 2.1: registers
     - release 2.1: polarity
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 1107
     - inverting
     - 1109
     - inverting
     - 55.548
     - 57.564
   * - 1
     - ``clk``
     - 1107
     - inverting
     - 1110
     - non-inverting
     - 67.980
     - 69.996
   * - 2
     - ``clk``
     - 1107
     - inverting
     - 1109
     - inverting
     - 80.460
     - 82.428
   * - 3
     - ``clk``
     - 1108
     - non-inverting
     - 1110
     - non-inverting
     - 92.892
     - 94.860
   * - 4
     - ``clk``
     - 1109
     - inverting
     - 1109
     - inverting
     - 105.324
     - 107.340
   * - 5
     - ``clk``
     - 1115
     - inverting
     - 1110
     - non-inverting
     - 117.756
     - 119.772
   * - 6
     - ``clk``
     - 1108
     - non-inverting
     - 1110
     - non-inverting
     - 130.236
     - 132.204
   * - 7
     - ``cfg_clk``
     - 182
     - non-inverting
     - 182
     - non-inverting
     - 44.316
     - 46.332

Releases 1.1 and 1.2 have release 1.3's chains and release 2.0 has release 2.1's, each with 184 registers in chain 7. Release 1.0 has 184 in chain 7 and 1107 in chains 4 and 5. The scan pins are at the same places in every release, and each release's polarities are those of the hand-off part of its clock grade.

For a shift the tester holds ``scan_en`` at 1 and runs both clocks at 10 ns. ``scan_en`` also drives the SE pin of every clock gate, so all gated registers shift. The shift simulation on the routed database of each part moved 80 bits through every chain with no mismatch.

In functional mode ``scan_en`` must be held at 0. The functional constraints set it constant, so a ``scan_en`` that moves during operation is not covered by any timing. ``scan_out`` follows the last register of each chain and toggles with functional data, so the texture unit must not use it outside test.

Views
-----

The current hand-off is release 1.3 at 1.188 GHz, whose views are committed in ``eco/register_port/views_1188/``, and release 2.1 at 1.3 GHz, whose views are committed in ``eco/register_port/views_1300/`` (see The 1.3 GHz part and Changes in releases 1.3 and 2.1, below). Releases 1.2 and 2.0 are superseded; their views are in ``eco/leakage_recovery/views/`` and ``grade_1300/views/``. Release 1.1's views are in ``eco/clamp_flags/views/`` and release 1.0's in ``views/``. Each release's views are written from its own final database by the same script: ``make views`` writes release 1.0's from ``build/flow/6_final.odb``, ``make clamp-views`` release 1.1's from ``build/clamp_flags/6_final.odb``, ``make leakage-views`` release 1.2's from ``build/leakage_recovery/6_final.odb``, ``make grade-views`` release 2.0's from ``build/grade_1300/recovery/6_final.odb``, and ``make port-1188`` and ``make port-1300`` release 1.3's and release 2.1's from ``build/register_port/1188/6_final.odb`` and ``build/register_port/1300/6_final.odb``. They hold the GDS (linked from the finish stage, fill included), the LEF abstract, Liberty timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), the gate-level netlist without physical cells, SPEF for both corners, the SDC of each mode and the pin table. The LEF, the Liberty models, the SDC files and the pin table are committed by ``make views-commit``, ``make clamp-views-commit``, ``make leakage-views-commit``, ``make grade-views-commit``, ``make port-views-commit-1188`` and ``make port-views-commit-1300``, and each release's sign-off compares its committed views with a fresh build. ``make check-views`` (with ``CHECK_VIEWS_DIR=eco/clamp_flags/views`` for release 1.1 and ``CHECK_VIEWS_DIR=eco/leakage_recovery/views`` for release 1.2) reads the committed views into a fresh OpenROAD session with the kit, places the block on a top outline with every port behind a kit buffer, and times one path each way at SS and FF (``runs/views.rst``). It has not been run on the committed views of releases 2.0, 1.3 and 2.1.

The LEF has one supply port per bump, on the M8 and M9 straps under each 16 um pad. M1 to M7 are blocked over the whole die, and M8 and M9 everywhere but at the pads. The SDC files are self-contained. Their port budgets are written as plain numbers counted from the ``clk`` and ``cfg_clk`` ports, because the block's reference (the mean arrival at its registers) does not exist at the top. They are exact for setup at SS and for hold at FF. One SDC serves both corners, so hold at SS and setup at FF at the ports are off by the difference in insertion delay between the corners.

The views do not carry the following:

* a TT timing model, or any shift-mode model (shift timing needs the netlist, the SPEF and the shift SDC),
* derates inside the models, since the model writer ignores them, so the setup and hold arcs hold none of the block's 5% OCV (hold through the model on ``fill_data[0]`` reads about 11 ps better at FF than the block's own timing),
* power or leakage,
* port drivers, which the texture unit gives from its own cells,
* separate RC corners, because the kit has one set of extraction rules and both SPEF files hold the same network,
* antenna figures in the LEF, so the texture unit's antenna check does not see the gates behind the block's pins.

Some figures are estimates. The SRAM's Liberty view is typical only, so the SDC derates its arcs by 1.4 at SS and by 0.85 early and 1.1 late at FF (see :doc:`plan`, Budgets). No input reaches an SRAM pin and no output leaves one without a register in between, so no arc of the models passes through an SRAM. The SRAM paths inside the block, the timing figures that involve them, and the power and IR drop figures, which take 3 mW for each SRAM, are estimates.

Changes in release 1.1
----------------------

Release 1.1 adds the clamp flags to the result, for the frame interpolator that consumes the vectors. It was made as a functional ECO on the routed release 1.0, so the block that the texture unit has placed keeps its outline, pins, bumps and floorplan. Its views are in ``eco/clamp_flags/views/`` and release 1.0's stay in ``views/``.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``result_data[44]``, ``result_data[45]``
     - reserved, 0
     - ``clamped_x`` and ``clamped_y`` (see :doc:`interface`, Result), from a register like every other result bit
   * - ``ID`` register
     - 0x4F4D0001
     - 0x4F4D0002
   * - Liberty models
     - no arc on ``result_data[44]`` and ``[45]``
     - a clock-to-output arc on each, and small changes to other arcs and pin capacitances where rerouted wires moved
   * - SDC views
     - clock references from the release 1.0 trees
     - the same commands, with references that moved by at most 0.4 ps
   * - LEF, pin table, pin order, outline, bumps
     - as placed in the texture unit
     - unchanged, byte for byte

Results of release 1.0 had 0 in bits 47:44, so a consumer that ignored those bits reads release 1.1's results unchanged. The texture unit needs the new Liberty models to time the two new outputs, and the new SDC views if it reads the block's port budgets from them. The LEF, the GDS's pins and every placement rule above are those of release 1.0.

Changes in release 1.2
----------------------

Release 1.2 lowers the block's leakage. It swaps 38,740 LVT cells of the routed release 1.1 to their RVT twins, which have the same size, pins and pin shapes, so no cell moves and no wire changes. The clock buffers and clock gates keep their masters, so the trees' insertion delay and skew stay as release 1.1's. The function, the ports and the registers are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - standard-cell leakage (OpenSTA, default activity)
     - 0.619 mW at SS, 0.064 mW at TT, 0.035 mW at FF
     - 0.251 mW at SS, 0.025 mW at TT, 0.015 mW at FF
   * - power on the sustained workload, TT
     - 56.78 mW
     - 55.88 mW, of which 0.54 mW leakage with the SRAMs' views
   * - worst setup and hold slack (sign-off)
     - +5.564 ps at SS, +5.148 ps at FF
     - +6.026 ps at SS, +5.239 ps at FF
   * - Liberty models
     - release 1.1's arcs
     - 3,746 of 3,748 figures moved, between 65 ps lower and 135 ps higher at SS (median 31 ps higher) and between 21 ps lower and 46 ps higher at FF, most of all on the register port, whose paths had room to swap; every port still meets its budget in the block's own timing
   * - SDC views
     - clock references from release 1.1's trees
     - the same commands, with references that moved by at most 0.05 ps
   * - GDS and netlist
     - release 1.1's cells
     - the same instances and wires, 38,740 of them with RVT masters (names ending ``_ASAP7_75t_R``)
   * - LEF, pin table, pin order, outline, bumps
     - as placed in the texture unit
     - unchanged, byte for byte
   * - function, registers, bench
     - release 1.1's
     - unchanged

The GDS holds RVT cell layouts, which draw no threshold-voltage implant, beside LVT and SLVT ones. The kit's rules allow any order of flavors (``runs/leakage_recovery.rst``). Decaps and fill keep their LVT masters. The texture unit needs the new GDS, netlist and Liberty models, and the new SDC views if it reads the port budgets from them. The Liberty models carry no leakage, so the figures above are the ones to use. The power table above is release 1.1's; for release 1.2 the total on the same workload is 0.9 mW lower.


The 1.3 GHz part, releases 2.0 and 2.1
--------------------------------------

Release 2.0 is the sampler for the GPU's faster bin, which runs the texture unit at 1.3 GHz. It drops into the same place as release 1.2: the outline, the pins, their order and shapes, the bumps and the port budgets are the same, so the texture unit needs no change beyond the new views. It was built from synthesis at 769.2 ps (``runs/grade_1300.rst``); its views are committed in ``grade_1300/views/``, and ``make grade-views`` writes them with the GDS, netlist and SPEF from ``build/grade_1300/recovery/6_final.odb``. Release 2.1, the part to use, is release 2.0 with the register-port mend (see Changes in releases 1.3 and 2.1, below); the table gives release 2.0's figures, which hold for release 2.1 except where that section says otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (1.188 GHz)
     - release 2.0 (1.3 GHz)
   * - outline, LEF pins and obstructions, pin table, pin order, bumps
     - as placed in the texture unit
     - the same; the pin table byte-equal, every LEF pin and obstruction equal (``make grade-compare-views``)
   * - function, registers, ID, result format, bench
     - release 1.1's (ID 0x4F4D0002)
     - the same
   * - core clock ``clk``
     - 841.7 ps
     - 769.2 ps; ``cfg_clk`` 4 ns and scan shift 10 ns as before
   * - north and register port budgets
     - 380 ps in, 340 ps out, 1.6 ns each way, from the mean register clock arrival
     - the same, in picoseconds; the scan ports' budgets are 40% of the chain's clock and follow the period (307.68 ps)
   * - SDC views
     - period 841.7 ps
     - period 769.2 ps and the crossings' bound of 769.2 ps; the budgets counted from the grade's own reference registers
   * - Liberty models
     - release 1.2's arcs
     - new arcs from a new netlist and layout; 3,710 of 3,748 figures at SS differ, with a median change of +0.003 ps, from 121 ps earlier (``fill_ready``'s clock-to-output) to 79 ps later
   * - GDS and netlist
     - release 1.2's cells
     - a new layout: 54,143 logic cells, 15,742 LVT, 37,268 RVT and 1,133 SLVT (2.1%)
   * - clock insertion delay at SS
     - 284.7 to 374.2 ps
     - mean 328.0 ps, spread 33.6 ps (the hand-off views session)
   * - power on the sustained workload, TT
     - 55.88 mW
     - 60.51 mW at 1.3 GHz, with 3 mW for each SRAM (estimate)
   * - static IR drop
     - 0.83% VDD, 0.78% VSS (release 1.1's)
     - 0.92% VDD, 0.86% VSS
   * - standard-cell leakage (OpenSTA, default activity)
     - 0.251 mW at SS, 0.025 at TT, 0.015 at FF
     - 0.370 mW at SS, 0.041 at TT, 0.025 at FF

The texture unit needs release 2.1's GDS, netlist, Liberty models and SDC views for the 1.3 GHz bin, and times the block at 769.2 ps. Hold at FF through the block is +2.169 ps in release 2.1's own timing, so the Liberty models' hold figures, which carry no derate, read a few picoseconds better than that. Everything that the notes above say of placement, clocks, resets, power, scan and views holds for release 2.1 as for release 1.3, and the Scan table gives each part's chains.

Changes in releases 1.3 and 2.1
-------------------------------

Releases 1.3 and 2.1 are releases 1.2 and 2.0 with the register port mended, each made as a functional ECO on the routed database, so the block that the texture unit has placed keeps its outline, pins, bumps, floorplan and clock trees. They are the hand-off parts, and releases 1.2 and 2.0 are superseded. Their views are in ``eco/register_port/views_1188/`` and ``eco/register_port/views_1300/`` (``runs/register_port.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.2 and 2.0
     - releases 1.3 and 2.1
   * - ``STATUS.core_reset_seen``
     - can be set twice for one core reset, so a write of 1 that clears it can be undone by the same reset
     - set once for each core reset, by the first snapshot after the reset ends, within 16 ``cfg_clk`` cycles; a write of 1 that clears it holds until the next core reset (see :doc:`interface`, Resets)
   * - register reads during the power-up core reset
     - with the register port released first, counters and buffer states read the snapshot registers' power-up contents
     - 0, the register port's own reset values
   * - ``ID`` register
     - 0x4F4D0002
     - 0x4F4D0002, unchanged, so software cannot tell the parts apart by ``ID``
   * - LEF, pin table, pin order, outline, bumps
     - as placed in the texture unit
     - unchanged, byte for byte
   * - Liberty models
     - release 1.2's and 2.0's arcs
     - the figures of 398 pins differ, with a median change at SS of +0.005 ps (release 1.3) and +0.51 ps (release 2.1); the largest is on ``csr_wdata[4]``, whose path to ``core_reset_seen`` now runs through the new cells (in release 1.3, the setup figure -59.5 ps and the hold figure +55.2 ps at SS)
   * - SDC views
     - clock references from release 1.2's and 2.0's trees
     - the same commands, with ``u_regs.u_core_rst_sync.sync_stage1_reg/D`` gone from the pin lists of the crossings' ``set_max_delay`` and hold ``set_false_path``; the other changed lines are the port budgets counted from the clock references, which moved by at most 0.05 ps in release 1.3, while in release 2.1 the ``clk`` reference is 0.54 ps later at SS and the ``cfg_clk`` reference is ``u_regs.cfg_clear_reg``, 0.88 ps earlier
   * - GDS and netlist
     - release 1.2's and 2.0's cells
     - 7 cells removed (the two registers of the register port's core-reset synchronizer, the buffer that fed them and 4 cells left without a load) and 4 (release 1.3) or 5 (release 2.1) LVT cells added; 48 or 85 nets rerouted
   * - scan chain 7
     - 184 registers
     - 182 registers, polarity unchanged (see Scan)
   * - worst setup and hold slack (sign-off)
     - +6.026 ps at SS, +5.239 ps at FF (1.2); +5.038 and +3.189 ps (2.0)
     - +5.934 ps at SS, +5.225 ps at FF (1.3); +5.013 and +2.169 ps (2.1)
   * - power on the sustained workload, TT, and standard-cell leakage at SS
     - 55.88 mW and 0.251 mW (1.2); 60.51 mW and 0.370 mW (2.0)
     - unchanged at the figures given: 55.88 mW and 0.2515 mW (1.3); 60.51 mW and 0.3696 mW (2.1)

The texture unit needs the new GDS, netlist and Liberty models, and the new SDC views if it reads the port budgets from them. Driver software that waits for ``STATUS.core_reset_seen`` after a core reset, or reads registers while the core is held in reset, gets the behaviour of the interface only from releases 1.3 and 2.1.
