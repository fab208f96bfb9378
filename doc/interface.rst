Osoyoos-ME interface
====================

Osoyoos-ME takes a 64x64 window of 8-bit luma and the 8x8 reference blocks to be matched from the texture cache, one instruction per block, and returns the best quarter-pel vector of each block with its SAD. This page gives everything that can be seen at the ports and in the registers. The search itself, which decides the values in a result, is defined in the plan (:doc:`plan`).

Ports
-----

Every port is synchronous to ``clk`` except the register port and ``cfg_rst_n``, which belong to ``cfg_clk``, and the resets, which are asynchronous at the pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.188 GHz (841.7 ps)
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - west
     - register-port clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - west
     - register-port reset, active low
   * - ``fill_valid``
     - in
     - 1
     - north
     - fill beat offered
   * - ``fill_ready``
     - out
     - 1
     - north
     - fill beat can be taken
   * - ``fill_ref``
     - in
     - 1
     - north
     - 1 for a reference-block beat, 0 for a window beat
   * - ``fill_data``
     - in
     - 256
     - north
     - beat data
   * - ``instr_valid``
     - in
     - 1
     - north
     - instruction offered
   * - ``instr_ready``
     - out
     - 1
     - north
     - instruction can be taken
   * - ``instr_data``
     - in
     - 48
     - north
     - instruction
   * - ``result_valid``
     - out
     - 1
     - north
     - result offered
   * - ``result_ready``
     - in
     - 1
     - north
     - result can be taken
   * - ``result_data``
     - out
     - 48
     - north
     - result
   * - ``csr_req``
     - in
     - 1
     - west
     - register request, held until acknowledged
   * - ``csr_we``
     - in
     - 1
     - west
     - 1 for a write
   * - ``csr_addr``
     - in
     - 8
     - west
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - west
     - write data
   * - ``csr_ack``
     - out
     - 1
     - west
     - acknowledge, high for one ``cfg_clk`` cycle
   * - ``csr_rdata``
     - out
     - 32
     - west
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs (tied low in the RTL, driven by the chains after scan insertion)

North pins run west to east in the texture cache's order: ``fill_valid``, ``fill_ready``, ``fill_ref``, ``fill_data[0]`` to ``fill_data[255]``, then ``instr_valid``, ``instr_ready``, ``instr_data[0]`` to ``instr_data[47]``, then ``result_valid``, ``result_ready``, ``result_data[0]`` to ``result_data[47]``. The file ``flow/pin_order.txt`` holds this order and the floorplan reads it.

Handshakes
----------

The three north interfaces are valid/ready. A transfer happens at a rising edge of ``clk`` where both valid and ready are high. Valid must not depend on ready. Every north output comes straight from a register and every north input goes straight into one, so ready can be low for a cycle after a transfer even when the block has room, and the source may offer the next item in the cycle after a transfer. Once valid is high it stays high, with its data unchanged, until the transfer, except across a core reset.

Fill
----

A beat with ``fill_ref`` = 0 is the next half row of the window being loaded. Beat 2r holds pixels 0 to 31 of row r, beat 2r+1 holds pixels 32 to 63, and pixel x is byte (x mod 32) of its beat, that is ``fill_data[8*(x mod 32)+7 : 8*(x mod 32)]``. A window is exactly 128 beats, rows 0 to 63 in order.

The block counts windows from reset. Window n goes into buffer n mod 2, and its first beat waits until that buffer is empty. The port's registers can hold two beats that cannot move on yet, and ``fill_ready`` stays low while they wait. The first two beats of window n+2, for example, are taken before ``fill_ready`` falls. A buffer is empty after reset and again once the last block of the window that it holds has finished reading it.

A beat with ``fill_ref`` = 1 is half of a reference block. The first beat of a block holds rows 0 to 3 and the second rows 4 to 7, and pixel (x, y) of the block is byte 8(y mod 4) + x of its beat. The reference buffer holds three blocks in load order. A block's first beat waits until an entry is free, and both beats of a fourth block are taken before ``fill_ready`` falls. An entry is freed when the search of the block that used it has finished reading it.

Window beats and reference beats share the bus, which is in order: a beat that cannot be taken holds back every beat behind it. The texture cache must therefore keep two rules.

1. Every reference block of window N is sent after the last beat of window N. If a fourth reference block waits at the head of the bus while window N is incomplete, no instruction can start, no entry is freed and the bus hangs.
2. Every reference block of window N is sent before the first beat of window N+2, since window N+2 waits for the buffer that window N holds.

Within these rules the order is free and the results are the same. The order that keeps the full rate, and that the sustained workload uses, is window N, then its reference blocks in instruction order, then window N+1. Window N+1 may start while reference blocks of window N are still outstanding only if rule 1 holds for window N+1.

Instruction
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - ``block``
     - block of the 4x4 group, in raster order
   * - [9:4]
     - ``pred_x``
     - signed integer predictor x, in pixels
   * - [15:10]
     - ``pred_y``
     - signed integer predictor y, in pixels
   * - [16]
     - ``last``
     - 1 on the window's last instruction
   * - [24:17]
     - ``tag``
     - returned with the result
   * - [47:25]
     - reserved
     - send 0, ignored

The k-th instruction after reset uses the k-th reference block loaded after reset. The window is implicit. The first instruction uses window 0, and each instruction marked ``last`` moves the next one to the next window. A window may have from one to sixteen instructions, and the same block may be searched more than once.

The enable (``CONTROL.enable``) gates the instruction port and nothing else. While it is clear, ``instr_ready`` is low. The enable crosses into the ``clk`` domain through a two-flop synchronizer, so ``instr_ready`` follows a write of the enable from the fourth ``clk`` edge after the ``cfg_clk`` edge that raises ``csr_ack`` for the write, and an instruction can still be taken before that. Every instruction that has been taken runs to completion and delivers its result, whatever the enable does later. The fill and result ports never depend on the enable, so windows and reference blocks can be loaded before the first enable.

An instruction waits in a queue of four until one of the two search slots is free, its reference block has been fully loaded and its window is complete, and its search then starts.

Result
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [8:0]
     - ``mv_x``
     - signed vector x in quarter pixels, relative to the block's own position
   * - [17:9]
     - ``mv_y``
     - signed vector y in quarter pixels
   * - [31:18]
     - ``sad``
     - SAD of the winning candidate
   * - [39:32]
     - ``tag``
     - the instruction's tag
   * - [43:40]
     - ``block``
     - the instruction's block
   * - [44]
     - ``clamped_x``
     - 1 when the search could not be centered on the predictor in x (release 1.1, 0 in release 1.0)
   * - [45]
     - ``clamped_y``
     - 1 when the search could not be centered on the predictor in y (release 1.1, 0 in release 1.0)
   * - [47:46]
     - reserved
     - 0

Results leave in instruction order. The vector and SAD are exactly those of the reference model for the same window, reference block and instruction.

Release 1.1 adds the clamp flags, and release 1.0 returns 0 in their bits. The clamp flags tell the frame interpolator that consumes the vectors whether a vector refines its predictor. On each axis the first search step is centered on the block's position plus the integer predictor, b + pred in pixels, clamped to [8, 48] (see the search table in :doc:`plan`). The flag is 1 when b + pred lies outside [8, 48], so that the clamp moved the first center, and 0 otherwise. Such a vector is not a refinement of the predictor, and the interpolator treats it differently. For example, block 0 (b = 16) with pred_x = -8 gives b + pred = 8 and ``clamped_x`` = 0, while pred_x = -9 gives 7 and ``clamped_x`` = 1. Block 3 (b = 40) with pred_x = 8 gives 48 and 0, and pred_x = 9 gives 49 and 1. The flags depend on the instruction alone, never on the window or the search.

The time from a search's start to its result depends only on the traffic, never on the data. With sixteen instructions a window, the natural fill order, no result stall and the enable set, the block sustains at most 72 cycles per block at 3 or 5 candidate rows (``CAND_ROWS``). The longest turnaround between a search step's last window-row read and the first read of its next step is 15 cycles at most, and ``STEP_GAP`` reports the longest one seen.

Register port
-------------

``csr_req`` is held high, with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable, until ``csr_ack`` is seen high. The block samples the request at a rising edge of ``cfg_clk`` at which ``csr_ack`` is low, performs it at that edge, and drives ``csr_ack`` high with ``csr_rdata`` for exactly the next cycle. At the edge where ``csr_ack`` is high the request is not sampled again, so the requester may drop ``csr_req`` or present the next request in the cycle after the acknowledge. A write is visible to a read acknowledged after it. ``csr_rdata`` is 0 for a write and outside an acknowledge. An address that is not in the map reads 0 and ignores writes, and it is acknowledged like any other. The two low address bits are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - R
     - 0x4F4D0002
     - block identifier (0x4F4D) and revision (2 in release 1.1, 1 in release 1.0, which reads 0x4F4D0001)
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``, bit 1 ``clear`` (write 1 to clear every counter and ``STEP_GAP``, reads 0)
   * - 0x08
     - ``STATUS``
     - R, W1C
     - see text
     - bits [1:0] buffer 0 state, bits [3:2] buffer 1 state (0 empty, 1 filling from the write of the window's first beat into the buffer, 2 full), bit 4 ``core_reset_seen`` (write 1 to clear)
   * - 0x10
     - ``BLOCKS``
     - R
     - 0
     - searches finished, counted when the search ends, before its result is delivered
   * - 0x14
     - ``BUSY``
     - R
     - 0
     - ``clk`` cycles with at least one search under way, from its start until its result enters the result queue
   * - 0x18
     - ``BEATS``
     - R
     - 0
     - fill beats taken, window and reference
   * - 0x1C
     - ``STALLS``
     - R
     - 0
     - ``clk`` cycles with ``result_valid`` high and ``result_ready`` low
   * - 0x20
     - ``STEP_GAP``
     - R
     - 0
     - longest step turnaround seen, in ``clk`` cycles

Bits that the table does not name read 0 and ignore writes.

The counters are 32 bits and wrap. They live in the ``clk`` domain, and the register port reads a snapshot of them, and of the buffer states, that a handshake renews by itself every few cycles of the slower clock. A value read is therefore at most 16 ``cfg_clk`` cycles old, except that a read during a core reset, or before the first snapshot after it, returns the last snapshot taken before the reset. That snapshot can be older when core resets follow each other closely, because a handshake takes about six ``cfg_clk`` cycles and none completes between core resets closer than that. To read a final figure, wait for the traffic to stop and then for 32 ``cfg_clk`` cycles. ``CONTROL.clear`` reaches the counters within 8 ``cfg_clk`` cycles.

A step turnaround is counted from the cycle in which a search step issues its last window-row read to the cycle in which the same search issues the first read of its next step, so a search that waits for nothing but its own pipeline has a turnaround of 12.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain, and one more flop then resets the logic synchronously. Count the rising edges of the domain's clock from a change of the pin, edge 1 being the first after it, and keep the pin away from the edges. After the pin falls, the port handshake registers of the domain (``fill_ready``, ``instr_ready`` and ``result_valid`` for ``rst_n``, ``csr_ack`` for ``cfg_rst_n``) are low from edge 3, because they are cleared from the synchronizer's last stage, and the rest of the logic is reset at edge 4 and every edge after it while the pin is low. A transfer can therefore still happen at edge 3, and the reset at edge 4 then discards it. After the pin rises, the logic is out of reset from edge 4, and a transfer offered before edge 4 is taken at edge 4 where the port has room (an instruction only with the enable set). No transfer happens at any edge in between. A register request is performed only at the edge that also raises ``csr_ack``, so a request that meets a register-port reset is performed once, after it.

A core reset (``rst_n``) alone empties both window buffers, the reference buffer, the instruction and result queues and both search slots, restarts the window count at 0, and clears the counters. Anything in flight is lost. ``CONTROL.enable`` keeps its value.

The register port keeps working during a core reset, and no snapshot is taken until the reset ends. The first snapshot after it arrives within 16 ``cfg_clk`` cycles after the reset ends and sets ``STATUS.core_reset_seen``, once for each core reset. Resets too close together for a snapshot between them count as one. A write of 1 to the bit while the core is held in reset clears an earlier setting, and the first snapshot after the reset sets it again. Once the bit has been read as 1 and cleared, it reads 0 until the next core reset.

After a core reset the block takes the next window beat as beat 0 of window 0, the next reference beat as the first half of reference block 0 and the next instruction as instruction 0. A beat carries no position, so the block cannot tell a resumed stream from a new one. The fill and instruction sources must therefore be reset with the block: each drops any transfer it holds and starts again with the first beat of a new window and the first instruction for it. A source that keeps a beat valid across the reset shifts that window and every later one, and the results are wrong with no error shown. Results that were in flight are lost, so the result consumer must drop what it still expects.

A register-port reset (``cfg_rst_n``) alone clears ``CONTROL.enable``, so ``instr_ready`` falls and no new instruction is taken. Every instruction already taken runs to completion and its result is delivered, and the fill and result ports keep working. ``STATUS.core_reset_seen`` is cleared, and the counters and buffer states read 0 until the first snapshot after the reset arrives. That takes at least three and at most 16 ``cfg_clk`` cycles after the reset ends, or after the end of a core reset that lasts longer, so reads performed at ``cfg_clk`` edges 4 to 6 after the pin rises return 0. A core reset whose first snapshot arrives after the register-port reset ends sets the bit again.

At power-up both resets are asserted, and either may be released first. Power-up is a core reset too, so ``STATUS.core_reset_seen`` reads 1 once the first snapshot has arrived after both resets have ended. If the register port is released first, every counter, ``STEP_GAP`` and both buffer states read 0, and ``STATUS.core_reset_seen`` reads 0, for as long as ``rst_n`` stays low.

Scan
----

In shift mode (``scan_en`` = 1) both clocks run at 10 ns. There are eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk`` registers and chain 7 the ``cfg_clk`` registers. The scan flops have only an inverted output, so a chain inverts its data an odd or even number of times, and the chain files under ``runs/`` give each chain's length and polarity. In functional mode ``scan_en`` must be held at 0 and ``scan_out`` carries no meaning.
