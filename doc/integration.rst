Integration notes
=================

Osoyoos-ME is placed in the texture unit with its north edge against the texture cache. These notes cover what the texture-unit integrator needs beyond the port list in :doc:`interface`.

Views
-----

``make views`` builds the hand-off views from a clean checkout: the GDS, the LEF abstract, Liberty timing views at SS and FF, the gate-level netlist, the SPEF at both corners, the SDC of each mode and the pin order. The SRAM timing inside the block rests on a typical-only view derated by the flop ratio (see :doc:`plan`, Budgets), so the SRAM paths in every view are estimates.

Placement and pins
------------------

The outline is a 1.4:1 rectangle with its long edge north. The fill, instruction and result pins sit on the north edge in the texture cache's port order, west to east, each bus LSB first, as ``flow/pin_order.txt`` lists them. Clocks, resets and the register port are on the west edge, with ``clk`` at mid height. Scan is on the south edge. Signals use M1 to M7 inside the block. M8 and M9 carry only power, so the integrator's routing over the block must stay off M8 and M9 except for the supply straps.

Clocks and timing
-----------------

``clk`` runs at 1.188 GHz, twice the 594 MHz display pixel clock, and ``cfg_clk`` at 250 MHz, asynchronous to it. In shift mode both run at 10 ns. North inputs may arrive up to 380 ps after the clock, and north outputs are valid 340 ps before the next edge, both counted from the mean clock arrival at the port registers. The register port has 1.6 ns each way. Every north port goes straight into or out of a register, so the block adds no combinational path between ports.

Fill order
----------

The fill bus is in order and the block cannot reorder it, so the cache must keep the two rules of :doc:`interface` (Fill): a window's reference blocks after its last beat, and every reference block of window N before the first beat of window N+2. Breaking the first rule with four reference blocks hangs the bus. Breaking the second hangs it as soon as window N+2 waits for the buffer of window N. The full-rate order is window N, its reference blocks in instruction order, then window N+1.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and synchronized inside, and each can be used alone. A core reset empties the block and keeps the register port alive. The texture cache's fill and instruction sources must be reset with ``rst_n``, because a beat carries no position. A source that holds a beat or an instruction valid across the reset and offers it afterwards shifts every later window and pairs instructions with the wrong reference blocks, without any error being shown. After the reset, the first beat must be beat 0 of a new window and the first instruction that window's first one, and results still expected from before the reset will not come.

A register-port reset clears the enable, which closes the instruction port only. Every instruction already taken finishes and its result is delivered, and the fill port stays open, so a reference block still on its way is taken. Software that waits for the block to drain can count results against instructions sent. Driver software sets ``CONTROL.enable`` after every register-port reset, and it may load windows and reference blocks before it does.

Power
-----

The block is fed on M9 at the GPU's bump sites, one VDD and one VSS bump every 50 um each way. In block coordinates the VDD bumps sit at x = 19.58 + 50i and y = 2.84 + 50j um, and the VSS bumps 12.5 um to the west and 25 um to the north of them, so the texture unit must place the block where its bump grid meets these points. Each bump column has two 2 um M9 straps of its net under the pad, and every M9 strap lies under a bump. ``signoff/osoyoos_me.power.toml`` lists the feed points, generated from the grid by ``make power-sources``. The static IR drop of 3% per rail applies to the block with its own grid, so the drop of the texture unit's grid down to the bumps must be budgeted apart from it, because the two add.
