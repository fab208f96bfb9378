Osoyoos-ME plan
===============

Osoyoos-ME is the motion-search sampler of a GPU texture unit. For each 8x8 block of a 32x32 group it runs a four-step search around an integer predictor inside a 64x64 luma window and returns the best quarter-pel vector with its SAD. It is one flat ASAP7 hard macro at 1.188 GHz (841.7 ps) at SS, 0.63 V, 100 C, with four fakeram7_64x256 SRAMs and about 50,000 placed cells. Every result is bit-exact against the Python model in ``model/``. The ports and registers are in :doc:`interface`.

Rate
----

A 4K frame holds 3840 x 2160 / 64 = 129,600 blocks. Interpolating 60 to 120 Hz needs 60 new frames a second with a forward and a backward search for each block, which is 15.6 M searches a second, or 3.9 M for each of the four samplers. At 72 cycles a block one sampler does 1.188 G / 72 = 16.5 M, so there is room for extra predictors. The fill bus carries 128 window beats and 32 reference beats for sixteen blocks, 10 beats a block, and is busy 14% of the time at 72 cycles a block.

Geometry
--------

Window pixel W(x, y) has x and y from 0 to 63, y counting rows from the top. Block b of the group (0 to 15, raster order) has its top-left pixel at

    bx = 16 + 8 (b mod 4),   by = 16 + 8 (b div 4).

Reference pixel R(i, j) has column i and row j from 0 to 7. A candidate is a quarter-pel position (X, Y) of a block's top-left corner, X = 4x + fx with fx in 0..3, and likewise Y. Its SAD is

    SAD(X, Y) = sum over i, j of | S(X + 4i, Y + 4j) - R(i, j) |

with the interpolated sample

    S(4x + fx, 4y + fy) = ( (4-fx)(4-fy) W(x, y) + fx (4-fy) W(x+1, y)
                          + (4-fx) fy W(x, y+1) + fx fy W(x+1, y+1) + 8 ) >> 4.

At integer positions (fx = fy = 0) this is W(x, y). A tap whose weight is 0 contributes nothing, so taps beyond pixel 63 need no value. The sum fits 14 bits (64 x 255 = 16,320).

The weights are separable, and the hardware uses that. The horizontal phase h = (4-fx) a + fx b is 10 bits, the vertical phase (4-fy) h0 + fy h1 is 14 bits, and adding 8 and shifting by 4 gives the sample. This is the same integer sum as the formula, so it is bit-exact.

Search
------

Positions below are in pixels for steps 1 and 2 and in quarter pixels for steps 3 and 4. Only the first center is clamped, per axis.

.. list-table::
   :header-rows: 1

   * - step
     - center
     - candidates
     - rows read (5 rows)
     - passes at 3 rows
   * - 1
     - c1 = clamp(b + pred, 8, 48)
     - c1 + 4k, k = -2..2 (5x5)
     - 24, from c1 - 8
     - 2: 16 + 12
   * - 2
     - c2 = w1
     - c2 + k, k = -2..2 (5x5)
     - 12, from c2 - 2
     - 2: 10 + 9
   * - 3
     - c3 = 4 w2
     - c3 + 2k, k = -1..1 (3x3)
     - 10, from c3/4 - 1
     - 1
   * - 4
     - c4 = w3
     - c4 + k, k = -1..1 (3x3)
     - 10, from floor((c4 - 1) / 4)
     - 1

Here b is the block's position, pred the instruction's predictor and ws the winner of step s. Step 1 reaches 8 pixels either side of its center and 7 more for the block, so the clamp to [8, 48] keeps all of its candidates inside the window. Every later step is centered on the previous winner, even at the window's edge.

When the clamp moves c1 on an axis (b + pred below 8 or above 48), the search is not centered on the predictor, and its vector is not a refinement of it. The frame interpolator that consumes the vectors treats such a vector differently, so from release 1.1 the result carries one flag per axis, ``clamped_x`` and ``clamped_y``, set exactly when b + pred lies outside [8, 48] on that axis. The flags depend on the instruction alone. The sequencer computes them beside the clamp when it takes an instruction, and the result queue stores them with the instruction's reservation, so they never pass through the search pipeline.

A candidate is valid when its position lies in [0, 56] pixels on each axis (0 to 224 in quarter pixels). It and every tap with a non-zero weight then lie inside the window. Only valid candidates take part in the argmin, and the others are excluded whatever their SAD. The center of steps 2 to 4 is a previous winner and always valid, so every step has a winner. For example, with a winner of step 2 at x = 0, step 3 tests x = 0 and +0.5 and excludes -0.5.

Row and column numbers are taken modulo 64, so a step near the edge reads rows and columns past it. Only excluded candidates and taps of weight 0 use them, so the row count never depends on the position. The row pipeline of step 3 or 4 pairs each row with the one before it, so a candidate at y = 56 pairs row 63 with a wrapped row 0 at weight 0.

A block reads 24 + 12 + 10 + 10 = 56 rows at 5 candidate rows and 28 + 19 + 10 + 10 = 67 at 3 or 4.

The result is the winner w4 minus four times the block's position, in quarter pixels, with the SAD of w4. The vector lies within -160..+160 quarter pixels (w4 in 0 to 224, block positions 16 to 40) and fits 9 signed bits.

Ties
----

Each step's winner has the lowest SAD. Among equal SADs, the winner is the candidate nearest the step's center, by squared distance (kx^2 + ky^2 in candidate steps), and then the first in raster order (smallest ky, then smallest kx). The rank is a number from 0 (the center) to 24 that orders the offsets this way, so the winner is the least (SAD, rank) pair.

.. list-table:: Rank of each offset of a 5x5 grid (rows ky = -2..2, columns kx = -2..2)
   :header-rows: 0

   * - 21
     - 13
     - 9
     - 14
     - 22
   * - 15
     - 5
     - 1
     - 6
     - 16
   * - 10
     - 2
     - 0
     - 3
     - 11
   * - 17
     - 7
     - 4
     - 8
     - 18
   * - 23
     - 19
     - 12
     - 20
     - 24

A 3x3 grid uses the inner nine entries. The rank belongs to the offset, not to the lane. Below 5 candidate rows a lane holds a different offset in each pass and step, so a table indexed by step, pass and lane gives the rank, and it travels with the SAD into the argmin tree and the merge of passes. The model applies the same table at 3, 4 and 5 candidate rows and checks it against the direct rule.

Architecture
------------

The block is one clock domain for the search and one for the register port.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - fill port
     - pin registers, beat and window counting, one write-data register copy for each SRAM column
   * - window buffers
     - four SRAM wrappers (``u_win0_left``, ``u_win0_right``, ``u_win1_left``, ``u_win1_right``), buffer states, read select
   * - reference buffer
     - three 64-byte flop entries in load order
   * - instruction queue and issue
     - pin skid buffer gated by the enable, four-entry queue, checks for a free slot, the reference block and the window
   * - sequencer
     - two search slots, steps, passes, centers, read arbitration, row addresses, step turnaround
   * - row aligner
     - 24-pixel span of the 64-pixel row at the step's left edge
   * - interpolator
     - three horizontal phases, then the vertical phase and rounding for 3x3 candidates
   * - SAD lanes
     - 5 x CAND_ROWS lanes, each with eight absolute differences, a row sum and one accumulator for each slot
   * - argmin
     - three-stage tree on (SAD, rank), merge with the pass's best, next center
   * - result queue
     - four entries, in instruction order, and the pin skid buffer
   * - register block
     - register port, counters, snapshot handshake, synchronizers

A window row is a word pair: the left SRAM holds pixels 0 to 31 of row r at address r and the right SRAM pixels 32 to 63. A buffer is either filling or being read, never both. The fill side puts window n into buffer n mod 2 and waits for it to be empty, so it keeps in step with the instruction side even when both buffers are free. The instruction side starts with buffer 0 and moves to the other buffer after it issues an instruction marked last. A buffer is released once that instruction has issued its final read and no slot still reads the buffer.

Each reference entry is held by its search until the last row of the search has passed the difference stage. Instructions use entries in load order.

Sequencer and row pipeline
--------------------------

The sequencer holds two search slots and tags every row read with its slot. Each lane keeps one accumulator per slot, the interpolator one previous row per slot and the argmin one running best per slot. Each cycle one row, both SRAMs of the slot's buffer, is read for one slot.

Rows interleave rather than whole passes, because a 24-row pass of one block would hold the other past its turnaround bound. The arbiter gives the read port first to a slot whose next row is the first row of a step (the first row of a block counts), then to the older search. A step therefore waits only for the pipeline and at most one arbitration cycle, and the two slots drift apart so that one reads while the other turns around. A plain alternating arbiter is not enough: it keeps two slots that start together in step, their turnarounds coincide, and the rate becomes 56 + 1.5 (L - 2) cycles a block for a loop of L cycles.

The pipeline from the edge that presents the address is:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - SRAM read, buffer select, alignment
   * - 2
     - horizontal interpolation
   * - 3
     - vertical interpolation and rounding
   * - 4
     - reference row select for each candidate row (a stage ahead of the differences), lane select, absolute differences
   * - 5
     - row sum
   * - 6
     - accumulate
   * - 7 to 9
     - argmin tree
   * - 10
     - merge with the pass's best and next center
   * - 11
     - address of the next step's first row, into the read register

Stage 11 writes the read register, whose outputs drive the SRAM inputs through a decode only, and the SRAMs capture it at the next edge. We spend the one stage that the loop budget holds in reserve on that register, because the SRAMs sit in the corners, 60 to 90 um from the sequencer, and their inputs need hold buffers. A step's last read at cycle t is therefore followed by the next step's first read at t + 12 at the earliest. The specification allows 15. A slot takes its next search as soon as its last read has been issued, and the new search's first read can follow in the next cycle. Latency never depends on the data, because the row counts are fixed.

The read port is busy 56 cycles of every block, which is the floor. The cycle model in ``model/`` measures the rate and the turnaround for both arbiters, with the slots starting together and apart, before the RTL.

In integer steps lane (ky, kx) takes the eight aligned pixels at x = c + step (kx) and adds the row of the reference block that row r meets, r - (c + step (ky)), when it lies in 0..7. In fractional steps lane (ky, kx) takes the interpolated row of its own horizontal and vertical phase. The interpolator passes integer steps through with the same latency, so every step uses the same pipeline.

The aligner rotates the 64-pixel row, and row addresses wrap at 64, so a center at the window's edge needs no special case in the pipeline. The valid offsets of a step follow from its center alone. Stage 5 turns the slot's center into a valid mask for each axis, stage 6 combines the two masks into one exclusion bit for each lane, and the first argmin stage forces an excluded lane's key to the largest value, as it does for a lane that holds no candidate. At 3 or 4 rows a whole pass can be excluded (the second pass of step 2 at the bottom edge holds only y = c + 1 and c + 2). Its best key is then the largest, so the merge keeps the first pass's best, which always holds the step's center. The masks stay off the step loop, because a center is fixed for the whole step.

Sizing
------

CAND_ROWS, the candidate rows per window pass, moves size most. The plan is 5 (25 lanes), and 3 to 5 are accepted. At 5 a block takes at most 72 cycles. Below 5 the integer steps take two passes, a block reads 67 rows, and the requirement's bound is 90 cycles a block. CAND_ROWS is set at the first synthesis to come nearest 50,000 placed cells. The first synthesis gave 53,938 cells at 5 rows, 48,849 at 4 and 44,062 at 3, so with 8,000 to 10,000 cells of implementation on top we chose 3 (``runs/cand_rows.rst``). At 3 rows the sustained rate is 70 cycles a block, well inside that bound and inside 72 as well.

.. list-table:: Cell estimate at CAND_ROWS = 5
   :header-rows: 1

   * - unit
     - cells
   * - fill port
     - 3,000
   * - window buffers
     - 1,000
   * - reference buffer
     - 5,000
   * - row aligner
     - 3,500
   * - interpolator
     - 6,000
   * - SAD lanes
     - 16,000
   * - argmin and sequencer
     - 3,500
   * - queues
     - 1,000
   * - register block
     - 2,000
   * - scan, clock tree, hold buffers, repair
     - 8,000 to 10,000

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 841.7 ps (1.188 GHz, twice the 594 MHz pixel clock)
     - 25 ps
     - 8 ps
   * - ``cfg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 120 ps
     - 8 ps
   * - both, in ``shift`` mode
     - 10 ns
     - as above
     - 8 ps

There are two modes: ``func`` (``scan_en`` = 0, both clocks at speed) and ``shift`` (``scan_en`` = 1, both clocks at 10 ns). Every register resets synchronously, because ASAP7 scan flops have no asynchronous reset. Each reset pin passes a two-flop synchronizer of its own domain, whose last stage clears the port handshake registers, and a third flop resets the rest of the logic one edge later. The first stage feeds nothing but the second, because it can be metastable. Crossings between the domains use set_max_delay with a hold false path, never clock groups. OCV is 5% early and late. Setup is signed off at SS, hold at SS and FF.

The register port never waits on the core. A handshake that runs by itself copies the core counters and buffer states into the ``cfg_clk`` domain, and the enable and the counter clear cross the other way through synchronizers.

Clock gates (ICGx1, with SE on ``scan_en``) serve the lane accumulators of each slot, the reference entries and the write-data registers. The SRAMs, the clock gates and the synchronizers sit behind wrappers.

Budgets
-------

North inputs arrive 380 ps after the clock and north outputs must leave 340 ps before the next edge, both measured from the mean clock arrival at the registers. That leaves 841.7 - 380 - 25 = 437 ps for an input path and 477 ps for an output path inside the block, so every north port is registered at the pin, ready signals included (skid buffers). The one exception is ``result_ready``, which also steers the load of the result output registers through one multiplexer level, because a valid/ready source that acts on a delayed ready would send a result twice. That path has the full 437 ps. Register-port signals have 1.6 ns each way in a 4 ns period.

The SRAM's Liberty view is typical only (0.7 V, 25 C), with a 218 ps access. The kit's own flops are 1.32 to 1.43 times slower at SS than at TT, so the SDC derates the SRAM arcs by 1.4 at SS (about 305 ps) and 0.85 early and 1.1 late at FF. SRAM path figures are therefore estimates. The first pipeline stage gets about 841.7 - 305 - 25 = 510 ps for select and alignment.

From window read to winner, each stage's worst register-to-register delay at SS must lie within 168 ps (20% of the period) of every other stage, so light stages are merged rather than padded.

Floorplan
---------

The outline is a 1.4:1 rectangle with its long edge north, where the texture unit abuts. The core was sized from the synthesized cell area at 54% utilization (6,216 um2 of cells and 6,224 um2 of SRAM at the RTL freeze), which gave a die of 181.764 x 130.68 um (1.39:1) with a 1.08 um margin on every side. That outline is now fixed, so cells that closure adds raise the utilization inside it.

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - north-west and south-west corners
     - ``u_win0_left`` (MY) and ``u_win1_left`` (R180), pins facing east
   * - north-east and south-east corners
     - ``u_win0_right`` (R0) and ``u_win1_right`` (MX), pins facing west
   * - west channel between the SRAMs
     - register block and reset synchronizers, beside the west pins
   * - north centre
     - fill, instruction and result registers, sequencer, reference buffer
   * - centre, at mid height
     - buffer select and row aligner, between the SRAM pin edges
   * - centre and south centre
     - interpolator, lanes in candidate-row order, argmin tree in their middle

Every pin of a fakeram7_64x256 (33.25 x 46.8 um) is on one 46.8 um edge on M4, with read data in its lowest 12.3 um, write data from 19.5 to 31.8 um, and address, enables and clock near the far end. The orientations turn every read-data span toward mid height, where the aligner takes 256 bits from each side: left halves from the west and right halves from the east. The fill bus reaches both columns through one write-data register copy per column. Each SRAM pin edge gets a channel of about 8 um with limited placement density for pin escape and the hold buffers that the 50 ps hold of the SRAM inputs needs.

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1/M2 rails, M5 and M6 straps (also over the SRAMs, whose supply pins are on M4) and wide M8 and M9 straps. It is fed at the GPU's bump sites on M9, one VDD and one VSS bump every 50 um each way. Static IR drop must stay under 3% per rail with 3 mW for each SRAM.

The ``clk`` pin sits at mid height on the west edge. A trunk runs to the die centre and the tree builder works below it. The SRAM clock pins hang on the register tree, not a macro tree, so their hold stays near the flops'. Registers on port paths must stay within 30 ps of the mean clock arrival.

Scan
----

Full scan uses ASAP7 scan flops, swapped in by an OpenDB script. They have only QN, so chains invert. There are eight chains stitched by location, seven on ``clk`` and one on ``cfg_clk``, so no chain crosses clocks and no lockup latch is needed. No chain ends on a synchronizer's first stage.

Cells are LVT first (flops and clock buffers), with SLVT only where placed timing needs it (at most 35% of cells) and RVT where slack allows.

Release 1.1 change
------------------

Release 1.1 adds the clamp flags (result bits 44 and 45) and reads revision 2 in ``ID``. Release 1.0 was already placed in the texture unit, so the change is made as a functional ECO on its routed database. Its RTL and test changes are patches in ``eco/clamp_flags/``, and everything that builds release 1.0 stays as it was. We bound the size of the patch from the RTL change, before any run, so that the sign-off of release 1.1 can tell a patch that has grown beyond the change.

.. list-table:: Gate count of the RTL change
   :header-rows: 1

   * - part
     - registers
     - gates at most
   * - flag of each axis, an 8-bit signed compare against 8 and 48
     - 0
     - 2 x 12
   * - flag store, two bits for each of the four queue entries, written at reserve
     - 8
     - 8 x 3
   * - flags of the result being drained, a 4:1 select and a hold
     - 2
     - 2 x 6
   * - read data of ``ID`` bits 0 and 1 for the new value
     - 0
     - 2 x 5
   * - output buffers of ``result_data[44]`` and ``[45]``
     - 0
     - 2

That is 10 registers and 72 gates. A fifth is added for the mapping of the compares, so at most 100 cells are added. Only the read logic of the old ``ID`` bits can become dead, at most 5 cells a bit, so at most 10 cells are removed. Each added or removed cell has at most four signal pins, so at most 440 nets change. The patch places only its new cells, with every base cell locked, and resizes nothing, so no base cell moves or changes size unless the release's timing ECO repairs the patched block. These bounds are the goals of the release 1.1 sign-off configuration.

Release 1.2 change
------------------

Release 1.2 lowers the leakage of release 1.1 without moving a cell or a wire. Every LVT cell in ASAP7 has an RVT twin of the same size, pins and pin shapes, so a master swap on the routed database leaves every wire valid and needs only a new GDS. The twin is slower, so only cells with room in their paths may change. The clock buffers, the clock gates and the registers on the clock net that the port budgets are counted from keep their masters, so that the tree and the budgets stay as signed off. Release 1.1's netlist, RTL and bench stand, because the function does not change.

Release 1.1's standard cells leak 0.619 mW at SS, 0.064 mW at TT and 0.035 mW at FF (``make check-leakage``, OpenSTA's state-weighted figures with the default activity). Flops hold 0.207 mW of that at SS, the other logic 0.367 mW, the clock tree 0.042 mW and the hold buffers, which the repair already made RVT, 0.003 mW. The four SRAMs add 0.516 mW at every corner, from their typical-only view, so that figure is an estimate and the swap cannot change it. The aim is at most half of the standard cells' figure at SS, 0.310 mW, with no worse setup or hold slack than release 1.1's.

.. list-table:: Leakage that the swap can reach, by the worst setup slack through each candidate (release 1.1, func mode)
   :header-rows: 1

   * - setup slack
     - cells
     - SS mW
     - TT mW
     - FF mW
   * - 0 to 10 ps
     - 16
     - 0.0002
     - 0.0000
     - 0.0000
   * - 10 to 20 ps
     - 424
     - 0.0041
     - 0.0004
     - 0.0002
   * - 20 to 30 ps
     - 1,197
     - 0.0114
     - 0.0012
     - 0.0006
   * - 30 to 50 ps
     - 3,389
     - 0.0319
     - 0.0035
     - 0.0018
   * - 50 to 75 ps
     - 3,760
     - 0.0342
     - 0.0037
     - 0.0019
   * - 75 to 100 ps
     - 3,810
     - 0.0348
     - 0.0038
     - 0.0019
   * - 100 to 150 ps
     - 6,124
     - 0.0573
     - 0.0062
     - 0.0032
   * - 150 to 200 ps
     - 6,228
     - 0.0637
     - 0.0069
     - 0.0035
   * - 200 to 300 ps
     - 10,952
     - 0.1172
     - 0.0126
     - 0.0064
   * - 300 ps and more
     - 12,484
     - 0.1131
     - 0.0121
     - 0.0062
   * - with room
     - 47,394
     - 0.4545
     - 0.0490
     - 0.0250

A candidate has room when its slack, less the delay that its twin adds at its own slew and load (13 to 16 ps on average, 47 ps at most), stays at or above the guard band. Those cells hold 0.455 mW at SS, 0.049 mW at TT and 0.025 mW at FF. That is an upper bound, because the delays of several twins on one path add up. Shift mode has no setup path within 427 ps of its 10 ns period, so func mode sets the reach. With every candidate in RVT the standard cells would leak 0.151 mW at SS, so the aim needs about two thirds of what the twins can save.

The swap judges each change with its own timing, one mode at a time at SS and FF, on release 1.1's extracted parasitics. Its SRAM derates are the slow corner's with the early one at the fast corner's 0.85, so two of its four views are slightly pessimistic. On release 1.1 it was at most 0.32 ps more optimistic than sign-off at any endpoint within 50 ps of a limit (``eco/leakage_recovery/guard_band.py``), so the guard band is the floor of 10 ps. No endpoint may fall under it, and an endpoint that starts under it may not lose any slack at all. Sign-off rounds slack to 0.001 ps, and release 1.1's worst setup and hold slack lie less than 0.0001 ps above the rounding step, so even the smallest loss at those endpoints would show in the goals.

The SDC counts each clock's port budgets from the register whose clock arrival is nearest the mean, and picks it when it is read. A swapped flop loads its leaf clock net differently, so the mean and the pick move with the swap, while the swap's sessions keep the pick that they read before it. After the swap, repair sessions therefore read the swapped database and the SDC afresh, each one mode at one corner as sign-off times them, and judge every endpoint against the same bounds, taken from release 1.1's timing at that mode and corner. Each failing endpoint is mended by the fewest cells swapped back from the widening reach of its path's nets, its clock nets, the reference register's clock net and its fan-in cone, and an endpoint that no swap back mends is listed. The sessions go round the four views until a round swaps nothing back.

The goals of the sign-off configuration follow. A swap adds, removes and moves nothing and reroutes no net, so those four counts are at most 0. The resized cells are at most the 48,384 candidates. Setup and hold slack are at least release 1.1's +5.564 and +5.148 ps. Power is at most release 1.1's 56.78 mW less half of the TT leakage that the cells with room hold, so at most 56.75 mW. RVT cells also have smaller input capacitance and internal energy, so the dynamic power should fall as well, but that is not counted on. ``make check-leakage`` fails above 0.310 mW of standard-cell leakage at SS, half of release 1.1's.

Cells of the three flavors may stand side by side in any order. The kit's deck has one rule on the threshold-voltage layers, VT.AUX.2, which forbids an overlap of LVT, SLVT and SRAM VT shapes and measures no width or spacing. Every LVT and SLVT cell draws its implant exactly on its boundary, and an RVT cell draws none, so no legal placement can overlap two of them. ``eco/leakage_recovery/vt_layers.py`` reads that from the kit's layouts and confirms it with the deck on rows that put every cell between two cells of another flavor.

1.3 GHz grade
-------------

Release 2.0 is a speed grade of the sampler for the GPU's faster bin: release 1.1's function (clamp flags, ID revision 2) at a 769.2 ps core clock, built from synthesis, in the outline, SRAM places, pin table and pin order of release 1.2, so that the texture unit takes either part in the same place. Everything else stands as the specification has it: the bench bit-exact, 72 cycles a block and 15 cycles of step turnaround, uncertainty 25 ps setup and 8 ps hold, 5% OCV, hold at SS and FF, cfg_clk at 250 MHz with 120 ps, scan shift at 100 MHz, the north budgets of 380 ps in and 340 ps out and the register port's 1.6 ns in picoseconds, SLVT at most 35% of cells, 3% static IR drop per rail, signals on M1 to M7, 24 sinks per lane-feeder register and the stage balance within 20% of the period, 153.8 ps. The leakage aim is release 1.1's 0.619 mW for the standard cells at SS (``make grade-check-leakage``); where timing needs more, timing goes first and the figure is listed. The measurements below are in ``runs/grade_1300.rst``.

**Release 1.2 at 769.2 ps.** Timed with its own extracted parasitics and the grade's SDC, release 1.2 fails 2,402 endpoints, worst -66.5 ps, none worse than -100 ps. Every stage of the row pipeline, the argmin, the counters, the fill side, the step loop's sequencer and the north inputs fail by 56 to 67 ps: the old repair left a wall of paths just above zero, and the period is 72.5 ps shorter. The SRAM read (SRAM to span register) fails by 62 ps while the SRAM's address and control inputs keep 91 ps. The north inputs keep their 380 ps outside and fail by 62 ps inside; the north outputs keep 103 ps; the register port keeps 1.68 ns. The step loop fails by at most 59 ps (the sequencer's gap counter) and its address end has 91 ps.

**What SLVT buys.** The cells of every failing path swapped to SLVT in a scratch session close 2,100 of the 2,402 endpoints for 11,668 cells, 22% of the logic, and 0.85 mW more leakage at SS, more than the whole aim. What is left, 302 endpoints down to -47.5 ps, is the SRAM read (the SRAM's own derated 305 ps access stays), the vertical interpolation and rounding, the row sum and 30 north inputs: paths too long for any flavor. SLVT is therefore spent only where placement-aware repair needs it, and the rest comes from synthesis and placement.

**Stage budget.** In release 1.2's worst stage 4 path, launch and capture clocks reach their registers 30.5 ps apart once OCV (5% on each side of the 150 to 200 ps that the two clock paths do not share) and the pessimism removal are counted; uncertainty takes 25 ps, setup 20 ps and an LVT scan flop's clock-to-output about 100 ps at its load (153 ps for the RVT flops of release 1.2), which leaves about 590 ps of logic and wire in each stage. The tree's insertion delay at SS is held at about 330 to 360 ps, as release 1.0's tree script builds it, with a spread of at most 30 ps: halving it would save about 8 ps of OCV a stage, less than the synthesis and repair below give, so the tree is not designed again unless the routed timing asks for it.

**Synthesis.** Release 1.0's ABC script maps to the same netlist at the grade's 654 ps target as at its own 725 ps, since its choice mapper leaves a 19-gate OR chain at 779 ps in ABC's own estimate. The grade's script balances sums of products and resynthesizes for delay ahead of the mapper (``&st;&if,-g;&synch2;&nf``), which gives 696 ps for 2.6% more cell area. Its netlist places with +4.0 ps at SS with ideal clocks, scan flops, clock gates, OCV and uncertainty, against -6.0 ps for release 1.0's script, and with 859 SLVT cells against 1,440.

**VT plan.** Synthesis maps to LVT, as in release 1.0. The flow's repair after placement, after the tree and after routing may swap a data-path cell to SLVT where its path needs it; clock buffers and gates stay LVT, since the tree's OCV saving from SLVT buffers would be a few picoseconds for 6.4 times their leakage. Hold repair uses the RVT buffer, as the flow's hold repair already picks it. At the end, release 1.2's swap and repair rules (``eco/leakage_recovery/``, run by ``make grade-recovery`` on the grade's timing-closed database with its own parasitics and SDC) move every LVT cell with room to its RVT twin, keeping the 10 ps guard band at every endpoint in both modes at SS and FF. Prediction: 1,000 to 2,000 SLVT cells (2 to 4%) after routing; leakage before the swap about 0.69 to 0.77 mW at SS (release 1.1's 0.619 mW and about 73 nW more for each SLVT cell, the scratch session's mean); after it about 0.30 to 0.40 mW at SS, 0.03 to 0.04 mW at TT and 0.02 mW at FF.

**RTL.** No path needs retiming: at placement the merge keeps 61 ps and the sequencer's address 224 ps, and the other stages close by synthesis and repair. The pipeline, the units and the cycle counts are release 1.1's, so the grade has no RTL patch, its source is release 1.1's patched copy, and the cycle model and bench stand unchanged. With no change to the pipeline or a unit, no design review of the plan is needed.

**Build and sign-off.** ``grade_1300/grade.mk`` runs the release's flow scripts unchanged in ``build/grade_1300``, through their settings: the build folder, the ABC script and target and the grade's SDC. The floorplan script fixes the outline and places the SRAMs and pins as for every release, so the pin table comes out byte-equal to release 1.2's, and ``make grade-compare-views`` checks that, the LEF's pins and the port budgets against release 1.2's views. ``signoff/osoyoos_me_1300.toml`` includes the locked ``osoyoos_me_1300.limits.toml``, the grade's power feed points and its own faults, and its design file ``grade_1300/design.json`` names the grade's copy of the RTL and bench with clk at 0.7692 ns, so that the bench runs at the grade's period.

Register-port change
--------------------

Releases 1.3 and 2.1 are releases 1.2 and 2.0 with the register port's snapshot path changed in two places, so that ``STATUS.core_reset_seen`` is set exactly once for each core reset and no read returns a value that the core never held. Both parts are placed in the texture unit, so the change is a functional ECO on each routed database, with its RTL and test changes as patches in ``eco/register_port/`` on release 1.1's copy. Everything that builds releases 1.0 to 2.0 stays as it was.

A core reset reaches the register port only through the snapshot. ``me_counters`` sets its reset mark during the reset and clears it with the next capture, so exactly one snapshot carries the mark, and ``core_reset_seen`` is set only when that snapshot is copied. A capture is copied exactly once, because the answer rises only with a capture and the request falls only after the copy. During a core reset the answer may follow the request down but not up. Nothing is captured while the core is held, so nothing is copied either, and reads keep what they held before the reset: the last snapshot, or the zeros of the register port's own reset at power-up. The level synchronizer of the core reset in ``me_regs`` is removed, since its crossing could miss a reset of four ``clk`` cycles and set the bit a second time for one it caught.

.. list-table:: Gate count of the RTL change
   :header-rows: 1

   * - part
     - registers
     - gates at most
   * - next state of the snapshot answer, a function of the request, the answer and the core reset
     - 0
     - 6
   * - next state of ``core_reset_seen`` without the synchronized level, from the copy, the mark, the ``STATUS`` write and the register-port reset
     - 0
     - 6
   * - removed: the level synchronizer and a buffer on each of its inputs
     - -2
     - -2
   * - removed: the two old next-state cones
     - 0
     - -12

So at most 12 cells are added and 16 removed, and with at most four signal pins on each of those cells at most 112 nets change. The patch places only its new cells, with every base cell locked, and resizes nothing. These bounds are the goals of both parts' sign-off configurations, ``signoff/osoyoos_me_port.toml`` (release 1.3, with the limits of release 1.0) and ``signoff/osoyoos_me_port_1300.toml`` (release 2.1, with the grade's limits).

``eco/register_port/prepare.py`` takes the two registers of the level synchronizer out of the release's final database, closes the scan chain over them and writes the base netlist from the database itself. Release 1.1's ``patch.py``, ``route.tcl`` and the flow's timing ECO, finish and view scripts then run unchanged on each part, with ``eco/register_port/nearest.py`` after the patch, which moves a new cell's input whose net has no other pin within 20 um to the nearest net of the same signal, in ``build/register_port/1188`` and ``build/register_port/1300``. The cfg_clk scan chain is two registers shorter and keeps its polarity.
