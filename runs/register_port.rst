Releases 1.3 and 2.1: register-port mend by functional ECO
==========================================================

Releases 1.3 and 2.1 are releases 1.2 (1.188 GHz) and 2.0 (1.3 GHz) with two faults of the register port mended. Both lie in ``me_regs`` and ``me_counters``, which every release shares, so both hand-off parts carried them. This record gives the faults, the change, the bench tests that show them, and the patch, route and sign-off of each part. The working build was made from an empty build folder: the bases by ``make -j2`` of release 1.2's and release 2.0's final databases at commit f696daa's flow, then ``make port-1188`` at commit 24b996b and ``make port-1300`` at commit 6f842a8, whose make file and scripts give release 1.3 the same database. No clean run from an export has been made of these releases yet.

The faults
----------

``STATUS.core_reset_seen`` came back after its W1C with no new core reset. The bit was set from two crossings of the same reset: the reset level through a two-flop synchronizer in ``cfg_clk``, which arrives while the core is still held, and the reset mark of the first snapshot after the reset, which arrives about one handshake after it ends. A W1C between the two was undone by the second. The level path could also miss a core reset of four ``clk`` cycles, which is shorter than one ``cfg_clk`` cycle.

Counter and buffer-state reads during the power-up core reset returned values that the core never held. The answer of the snapshot handshake followed the request during a core reset, so the register port kept copying the holding registers, which have no reset and load only on a capture after the reset. With the register port released first and ``rst_n`` held low, reads gave the holding registers' power-up state (X in a four-state simulation).

The change
----------

``eco/register_port/rtl.patch`` applies to release 1.1's patched copy:

- ``me_regs``: the level synchronizer ``u_core_rst_sync`` and its input are gone, and ``core_reset_seen`` is set only by the copy of a snapshot that carries the reset mark.
- ``me_counters``: during a core reset the answer can follow the request down but not up (``snap_ack <= snap_ack && request``). Nothing is captured while the core is held, so nothing is copied, and reads keep the last snapshot taken before the reset, or the register port's own zeros at power-up. A capture is copied exactly once, because the answer rises only with a capture and the request falls only after the copy, so the mark reaches ``core_reset_seen`` once for each reset.

A first version held the answer at 0 during a core reset. The bench change below found that it loses resets: an answer forced down while the request was still high let the clk side capture again after a short reset without a request, and the next capture overwrote that mark before it was copied. On a 2,000-reset stress bench 23 to 38 resets of 4 to 10 ``clk`` cycles were lost per seed, and ``reset_cfg`` failed with "BEATS cleared by a short core reset ... that STATUS.core_reset_seen missed". Letting the answer fall but not rise lost none.

Bench
-----

``eco/register_port/test.patch`` changes ``tb/osoyoos_me_tb.sv`` only, within the twelve runs. ``reset_core`` gains a sweep of 18 core resets of 4 to 24 ``clk`` edges with a W1C 0 to 3 ``cfg_clk`` cycles after the first read of 1 (0 is the first cycle the protocol allows), reads until 24 cycles after each release, and a W1C while ``rst_n`` is low; the bit must be set within 16 ``cfg_clk`` cycles of each release. The existing core-reset checks now clear the bit before a reset and require it to stay 0 during the reset and to come back within 16 cycles after it. The ``registers`` run takes ``+cfg_first``: the register port is released about 60 ``cfg_clk`` cycles before ``rst_n`` at power-up, and again after traffic at the end of the run, and every counter, ``STEP_GAP`` and ``STATUS`` must read 0 until ``rst_n`` rises.

.. list-table:: Bench on release 1.1's copy (faults) and on the mended copy
   :header-rows: 1

   * - run
     - release 1.1's copy
     - mended copy
   * - ``reset_core +seed=6``
     - FAIL: "STATUS.core_reset_seen set again 8 cfg_clk cycles after a core reset of 4 clk edges, cleared 0 cycles after it read 1"
     - PASS
   * - ``reset_cfg +seed=7``
     - FAIL: "STATUS.core_reset_seen not cleared by writing 1 during a core reset with traffic"
     - PASS
   * - ``registers +seed=9 +cfg_first``
     - FAIL: "STATUS with rst_n held low at power-up: read 00000010 from 08, expected 00000000"; with random start state "counter with rst_n held low at power-up: read 5bce7b5d from 10"
     - PASS
   * - the other nine runs
     - PASS
     - PASS

On the mended copy ``reset_core``, ``reset_cfg`` and ``registers +cfg_first`` also passed for seeds 1 to 40, with and without a random start state (``+verilator+rand+reset+2``). Each of the two wrong answers was seen to fail: the answer following the request during the reset fails ``registers`` on every seed, and the answer held at 0 fails ``reset_core`` and ``reset_cfg`` on every seed tried. ``signoff run signoff/osoyoos_me_port.toml --only coverage,mutants`` passed: 699 of 699 lines and 301 of 301 branches, 30 of 30 mutants and 20 of 20 in control logic caught. Not covered: a bit set one snapshot late passes ``reset_core`` and ``registers`` and only ``reset_cfg`` catches it, and the second core reset of ``reset_core`` reads the bit once during the reset, not throughout.

Patch
-----

.. image:: register_port.png

The picture shows release 1.3 with the patch's four cells ringed, at the west edge, where the register port and the snapshot registers sit.

Release 1.1's ``patch.py`` compares a base netlist with the new one point by point and needs every register of the base in the new netlist, while the mend removes the two registers of ``u_regs.u_core_rst_sync``. ``eco/register_port/prepare.py`` therefore takes them out of each part's final database first: their scan loads move to the net on their own scan input, which closes chain 7 over them (184 to 182 registers, the polarity kept), the buffer that fed only them goes, and every net whose pins changed loses its wires and is global-routed again. Both parts are patched, swapped and cloned since their synthesis, so the script writes the base netlist from the database itself: RVT and SLVT masters under their LVT twin's name, a clone as its original's output, the scan pins and ``scan_out`` left out, and the removed registers' one loaded output net (``_01771_``) as an input, so that the logic behind it compares as changed. The comparison then finds exactly the two points that the RTL change implies, on both parts::

   prepare: 2 registers of the base are not in the new netlist: u_regs.u_core_rst_sync.q_reg, u_regs.u_core_rst_sync.sync_stage1_reg
   prepare: 1 buffers removed with them: _42784_
   prepare: 5 nets to route again: _01771_, _02034_, net12028, net11680, clknet_4_15_0_cfg_clk
   patch: 8823 points compared over 4096 random inputs, 2 changed
     register:u_counters.snap_ack_reg/D: function differs
     register:u_regs.core_reset_seen_reg/D: function differs
   patch: 4 cells in the cones, 0 new registers, 7 base nets reused
   patch: 4 cells added, 4 base cells removed as dead

In release 1.3 the snapshot answer's next state is one OA21 (``snap_ack`` or not ``rst``, and the request), and ``core_reset_seen``'s is an AND4, an OAI22 and an AND2 in place of the old AND3, AO21, OA211 and NOR2, whose OA211 took the synchronized level. The new cells are LVT, as synthesis maps them. The same scripts gave the same two points on release 2.0, with five cells added.

Release 2.0: the reset's root net
---------------------------------

On release 2.0 the patch took ``_12245_`` for the OA21's reset input, the output of the only inverter of the core reset, which sits 85 um east of the cell beside ``u_rst_sync``, since every net of that inverter's tree has the same value over the random inputs and the patch takes the first it finds. The first route of that patch (detailed route clean, 23 min) then failed its timing ECO's entry figures::

   eco: before, func setup at SS wns -106.9 tns -14919.1 ps, hold at FF wns 2.2 ps
   eco: before, 3 slew and 0 capacitance violations
   eco: nets over a limit: _12245_
   eco: electrical repaired, func setup at SS wns 5.0 tns 0.0 ps, hold at FF wns 2.2 ps
   eco: 1 cells resized, 1 added, 0 removed, 0 moved, 3 nets to route again

The inverter (INVx1, RVT after the swap) could not drive the new 85 um branch, and its slow edge reached every register that the inverted reset feeds. The timing ECO's repair resized it and added a buffer, which the goals do not allow (no resized cell), so that run was stopped before its detailed route. ``eco/register_port/nearest.py`` now runs after the patch: an input of a new cell whose net has no other pin within 20 um moves to the net of the same signal (past buffers and inverters of the same parity) with the nearest pin. On release 2.0 it moved the input to ``net11623``, a BUFx5 branch of the same tree whose pins lie 3.1 um from the cell; on release 1.2 it moved nothing, and the patched database stayed byte-equal. The random comparison only chooses the cones; sign-off's ``equiv`` and ``rtl`` proved each patched layout equal to the mended copy's synthesis and RTL.

Route, timing and sign-off
--------------------------

``eco/clamp_flags/route.tcl`` routed the changed nets and 13 kept nets that end on pin metal at a gcell line, with 0 violations and 0 antenna violations (22 min, 22.5 GB). ``flow/eco.tcl`` found both margins met and left the database unchanged. ``make signoff-port-1188 SIGNOFF_FLAGS=--record`` on the working build of commit 24b996b gave SIGNOFF PASS with 31 checks passed (lock, design, bench, coverage, mutants, gate simulation, equivalence, crossings, frozen, goals, timing, layout, DRC, LVS and faults), and every own check passed on the database.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, func
     - +6.026 ps
     - +5.934 ps (``u_window.read_buffer_reg`` to the aligner, an SRAM-side path, estimate)
   * - hold at FF
     - +5.239 ps
     - +5.225 ps
   * - cells added, removed, resized, moved
     - 
     - 4, 7, 0, 0 (goals at most 12, 16, 0, 0)
   * - nets rerouted
     - 
     - 48 (goal at most 112)
   * - power, TT workload (estimate)
     - 55.88 mW
     - 55.88 mW
   * - standard-cell leakage at SS
     - 0.251 mW
     - 0.2515 mW
   * - scan chains
     - 1107/1107/1107/1108/1109/1115/1108/184
     - 1107/1107/1107/1108/1109/1115/1108/182
   * - stage spread (``check-stages``)
     - 83.6 ps
     - 83.6 ps (limit 168)
   * - mutants, coverage
     - 
     - 30 of 30, 20 of 20; 100% lines and branches

The path that sets the worst setup slack is not near the patch, and what moved it by 0.09 ps was not traced. The LEF and the pin table are byte-equal to release 1.2's. The SDC views differ in 22 (func) and 14 (shift) lines: ``u_regs.u_core_rst_sync.sync_stage1_reg/D`` leaves the pin lists of the crossings' ``set_max_delay`` and hold ``set_false_path``, and the port budgets follow clock references that moved by at most 0.05 ps. The Liberty views differ in the figures of 398 pins, with the median change +0.005 ps and the largest on ``csr_wdata[4]`` (setup -59.5 ps, hold +55.2 ps at SS), whose path to ``core_reset_seen`` now runs through the new cells.

Release 2.1
-----------

With the reset input moved, ``eco/clamp_flags/route.tcl`` routed release 2.0's patch and 20 kept nets with 0 violations and 0 antenna violations (30 min, 23.7 GB), and ``flow/eco.tcl`` found both margins met::

   eco: before, func setup at SS wns 5.0 tns 0.0 ps, hold at FF wns 2.2 ps
   eco: both margins met and no electrical violation, 6_eco.odb is 6_route.odb unchanged

``make signoff-port-1300 SIGNOFF_FLAGS=--record`` on the working build of commit 6f842a8 gave SIGNOFF PASS with 31 checks passed, and every own check passed on the database (``port-check-1300-*``: reset, scan, util 61.6% and 2.1% SLVT, fanout 24, stages 50.3 ps of 153.8, leakage 0.3696 mW at SS of 0.619).

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup at SS, func
     - +5.038 ps
     - +5.013 ps (SRAM read to the aligner, estimate)
   * - hold at FF
     - +3.189 ps
     - +2.169 ps (``u_result_queue.position[2][7]_reg`` to ``u_fill.write_data_right[242]_reg/SI``, a scan path)
   * - cells added, removed, resized, moved
     - 
     - 5, 7, 0, 0 (goals at most 12, 16, 0, 0)
   * - nets rerouted
     - 
     - 85 (goal at most 112)
   * - power, TT workload (estimate)
     - 60.51 mW
     - 60.51 mW
   * - standard-cell leakage at SS
     - 0.3696 mW
     - 0.3696 mW
   * - scan chain 7
     - 184 registers
     - 182 registers

The hold path that moved by 1.0 ps is a scan link far from the patch; what moved it was not traced. Its +2.169 ps is after the 8 ps hold uncertainty. The LEF and the pin table are byte-equal to release 2.0's. The SDC views differ in 22 (func) and 14 (shift) lines: the synchronizer's pin leaves the crossings' pin lists as in release 1.3, the clk reference arrives 0.54 ps later at SS, and the cfg_clk reference is now ``u_regs.cfg_clear_reg``, 0.88 ps earlier. The Liberty views differ in the figures of 398 pins, median +0.51 ps at SS, the largest again on ``csr_wdata[4]``.

Not run
-------

``signoff run signoff/osoyoos_me_port.toml --release`` on the working build gave SIGNOFF PASS, 32 passed, with the record compared and 7 of 7 planted faults caught; release 2.1's gave the same, 32 passed and 7 of 7 faults. A clean ``make signoff`` from an export that builds releases 1.0 to 2.1 together has not been run. The new cells (four in release 1.3, five in release 2.1) are LVT and were not offered to release 1.2's swap.
