Design review
=============

The plan was reviewed before any design work, against the requirement alone, in three passes: ordinary operation, limits and mode changes, and budgets. Each finding below came with a failing case worked through the plan. The plan in :doc:`plan` and the interface in :doc:`interface` carry the fixes. The last column names the testbench run (``+test=NAME`` of ``tb/osoyoos_me_tb.sv``) or flow run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The cache sends the first 64 beats of window 0, then reference blocks 0 to 3, then the rest of window 0. Blocks 0 to 2 fill the reference buffer, the first beat of block 3 waits at the head of the in-order bus, window 0 never completes, no search starts and the bus hangs. Four reference blocks of window N+1 ahead of its last beat do the same.
     - high
     - A window's reference blocks come after its last beat, and all reference blocks of window N come before the first beat of window N+2. The interface states both rules and what breaking them does.
     - bench ``order`` (interleaved as the rules allow, ending in every result) and ``workload`` (natural order)
   * - 2
     - Orders that kept rule 1, such as window N+2 ahead of the reference blocks of window N+1, left the slots idle for a whole 128-beat fill every window, giving 74 to 79 cycles a block.
     - medium
     - The natural order (window N, its reference blocks, window N+1) is the full-rate order, and the sustained workload uses it. Our cycle model puts that other order at 65 to 69 cycles a block at 5 candidate rows and 77 to 81 at 3, against 57 to 61 and 68 to 73 for the natural order.
     - bench ``workload`` (``FIGURE cycles_per_block``), cycle model (``runs/cycle_model.rst``)
   * - 3
     - Two slots that start in the same cycle stay in step under a plain alternating arbiter. Their turnarounds coincide and the rate is 56 + 1.5 (L - 2) cycles a block for a loop of L cycles, 72.5 at L = 13, so the three spare loop cycles of the first plan did not exist.
     - high
     - The arbiter serves a slot that starts a step first, otherwise the older search. The loop is budgeted at 12 cycles, and the implementation uses exactly 12.
     - cycle model with slots in phase and apart (``runs/cycle_model.rst``), bench ``together``
   * - 4
     - At 3 candidate rows, lane row 0 holds dy = -2 in the first pass of step 2 and dy = +1 in the second, and in steps 3 and 4 the center sits on lane row 1. With all SADs equal a fixed rank per lane returns (0, +1/2) where the model returns (0, 0).
     - high at 3 or 4 rows
     - The rank belongs to the candidate offset. A table by step, pass and lane gives it, and it travels with the SAD through the argmin and the merge of passes.
     - bench ``ties`` at the chosen CAND_ROWS, model tests at 3, 4 and 5 rows (``model/test_model.py``)
   * - 5
     - ``rst_n`` falls after edge 0. The internal reset acts from edge 2, but the registered ready outputs clear only at edge 3, so a beat taken at edge 3 by logic already in reset is lost. ``csr_ack`` behaves the same way.
     - medium
     - Port ready, valid and acknowledge registers are cleared one edge before the rest of the logic, so a port closes before the logic enters reset and reopens with it. A register request is performed only at the edge that acknowledges it. The plan first cleared them from the synchronizer's first stage, which the crossing check rejects because that stage can be metastable, so the logic now takes its reset from a third flop and the ports from the second.
     - bench ``reset_core`` and ``reset_cfg`` (transfers offered around both reset edges, an access in the first cycle after each reset)
   * - 6
     - Window 0 finishes before window 1 arrives, so both buffers are empty. A fill side that takes the lowest free buffer writes window 1 into buffer 0 while the instruction side waits on buffer 1, and the block hangs or reads the wrong window.
     - medium
     - The fill side counts windows and puts window n into buffer n mod 2, waiting for it to be empty.
     - bench ``drain``
   * - 7
     - The SRAM view is characterized at TT only. The kit's own flops are 1.32 to 1.43 times slower at SS, so the access is about 305 ps at SS, not the 240 ps that a 10% derate gives, and the first stage and the stage-balance report rested on the fast figure.
     - medium
     - The SDC derates the SRAM arcs by the ratio that the kit's flops show (1.4 at SS, 0.85 early at FF), and SRAM path figures are marked as estimates.
     - placed timing at SS and the stage-balance report (``runs/``)

Second review
-------------

A second reading of the plan against the requirement, after the first full layout, found three more cases. Each was then run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 8
     - Every window row holds 4x at column x and the reference rows are 0, 4, ..., 28, so the exact match is at x = 0. Block 0 with predictor (-8, 0) finds x = 0 with SAD 0 in step 1. The clamps then moved step 2 to x = 2 and step 3 to x = 1, so step 3 tested only 0.5, 1 and 1.5 and the search returned x = -63 quarter pixels with SAD 64. The model had the same clamps, so the bench passed. The same happens at every edge of the window.
     - high
     - Steps 2 to 4 are centered on the previous winner with no clamp. Candidates outside 0 to 56 pixels are excluded from the argmin, the aligner rotates the row and row addresses wrap, so the row counts stay fixed. Of the 156 results of the ``random`` and ``edges`` cases, 14 change under the new rule. In 13 the SAD falls (to 0 in three, from up to 234), and in one the different path ends 2 higher.
     - bench ``window_edge`` (the case at all four edges, and random windows with winners on the edge), model tests at 3, 4 and 5 rows
   * - 9
     - The cache holds beat 51 of a window when ``rst_n`` alone is pulsed. Under plain valid/ready rules it sees only a stall and sends beat 51 after the reset, which the block stores as the left half of row 0. Every later window is shifted, and reference blocks and instructions lose their pairing, with no error shown.
     - medium
     - A beat carries no position, so the block cannot detect this. The interface and the integration notes require the fill and instruction sources to be reset with the block, drop what they hold and restart with beat 0 of a new window and its first instruction.
     - bench ``reset_core`` (sources restart, with an assertion that they hold no transfer across the reset)
   * - 10
     - An instruction has been taken while its reference block is still on the fill bus, and ``cfg_rst_n`` alone clears the enable. The plan did not say which ports the enable closes. In the design as it stood, the fill port stayed open, but instructions were still taken into the queue while the enable was clear and only their start waited for it, so a taken instruction could sit without a result and software that waits for the block to drain hung.
     - medium
     - The enable closes ``instr_ready`` and nothing else. Every instruction taken runs to completion, the fill and result ports never depend on the enable, and windows can be loaded before the first enable.
     - bench ``enable`` and ``reset_cfg``
