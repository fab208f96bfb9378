Register-port bench: core_reset_seen after a W1C near a core reset, and reads during the power-up core reset (for patch -p1 at the project's root)
diff -ruN a/tb/osoyoos_me_tb.sv b/tb/osoyoos_me_tb.sv
--- a/tb/osoyoos_me_tb.sv
+++ b/tb/osoyoos_me_tb.sv
@@ -29,6 +29,7 @@
   string test_name = "workload";
   int unsigned seed = 1;
   int max_cycles = 72;
+  bit cfg_first = 1'b0;
   real period_ns = 0.8417;
 
   // Clocks and resets
@@ -207,6 +208,7 @@
   int cfg_edge = 0;
   bit core_checks_on = 1'b0;
   bit cfg_checks_on = 1'b0;
+  longint core_release_cfg = 0;
 
   always @(posedge clk) begin
     core_edge <= core_edge_now();
@@ -242,6 +244,7 @@
     @(negedge clk);
     #(period_ns / 8.0);
     rst_n = level;
+    if (level) core_release_cfg = cfg_cycle;
   endtask
 
   task automatic set_cfg_rst_n(bit level);
@@ -258,6 +261,7 @@
     clk_wait(3);
     #(period_ns / 8.0);
     rst_n = 1'b1;
+    core_release_cfg = cfg_cycle;
   endtask
 
   // Fill driver. It is reset with the block, so it drops its beat when rst_n falls and
@@ -868,7 +872,9 @@
   // Core reset with transfers offered on every port up to the reset and from the first edge
   // after release. The sources drop their transfers when the pin falls and offer the next
   // stream from the first edge after it rises, so edge 4 after release takes a beat and an
-  // instruction.
+  // instruction. With read_registers the caller clears core_reset_seen beforehand and the bit
+  // must read 0 for the whole reset, otherwise it is cleared during the reset. Either way the
+  // first snapshot after the release sets it again.
   task automatic core_reset_mid_traffic(string next_case, bit read_registers);
     logic [31:0] value;
     longint oldest, oldest_beats;
@@ -886,7 +892,7 @@
         csr_expect(ADDR_CONTROL, 32'h1, "enable kept during core reset");
         cfg_wait(20);
         csr_read(ADDR_STATUS, value);
-        if (!value[4]) fail("STATUS.core_reset_seen not set during core reset");
+        if (value[4]) fail("STATUS.core_reset_seen set while the core is held in reset");
         // no transfer happens after edge 3, so the tallies now include all before the reset
         csr_read(ADDR_BLOCKS, value);
         $display("BLOCKS during the reset %0d, results %0d..%0d", value, oldest, results_total - clear_late.results);
@@ -896,6 +902,14 @@
         $display("BEATS during the reset %0d, beats %0d..%0d", value, oldest_beats, beats_total - clear_late.beats);
         if (value < oldest_beats || value > beats_total - clear_late.beats)
           fail($sformatf("BEATS %0d during core reset is not the last snapshot", value));
+        csr_read(ADDR_STATUS, value);
+        if (value[4]) fail("STATUS.core_reset_seen set late in a core reset");
+      end else begin
+        // W1C during the reset
+        cfg_wait(4);
+        csr_write(ADDR_STATUS, 32'h10);
+        csr_read(ADDR_STATUS, value);
+        if (value[4]) fail("STATUS.core_reset_seen not cleared by writing 1 during a core reset with traffic");
       end
     join
     cfg_wait(10);
@@ -905,10 +919,86 @@
     if (fill_next == 0 || instr_next == 0) fail("no transfer at edge 4 after core reset release");
     result_open = 1'b0;
     light_pressure();
+    wait_reset_seen("a core reset with traffic");
+  endtask
+
+  // Reads STATUS until core_reset_seen is set, which the first snapshot after a core reset
+  // must do within 16 cfg_clk cycles of the release. A read returning N cycles after the
+  // release shows the bit as it was after edge N - 1, so a read at 17 must find it set.
+  task automatic wait_reset_seen(string what);
+    logic [31:0] status;
+    do begin
+      csr_read(ADDR_STATUS, status);
+      if (!status[4] && cfg_cycle - core_release_cfg > 16)
+        fail($sformatf("STATUS.core_reset_seen not set %0d cfg_clk cycles after %s", cfg_cycle - core_release_cfg,
+                       what));
+    end while (!status[4]);
+  endtask
+
+  // W1C of core_reset_seen a given number of cfg_clk cycles after its first read as 1, 0 being
+  // the first cycle the protocol allows. It reads 0 until the next core reset.
+  task automatic w1c_after_core_reset(int length, int delay);
+    logic [31:0] status;
+    string what = $sformatf("a core reset of %0d clk edges", length);
+    set_rst_n(1'b0);
+    clk_wait(length);
+    set_rst_n(1'b1);
+    wait_reset_seen(what);
+    cfg_wait(delay);
+    csr_done_at = $time;
+    csr_write(ADDR_STATUS, 32'h10);
+    do begin
+      csr_read(ADDR_STATUS, status);
+      if (status[4])
+        fail($sformatf("STATUS.core_reset_seen set again %0d cfg_clk cycles after %s, cleared %0d cycles after it read 1",
+                       cfg_cycle - core_release_cfg, what, delay));
+    end while (cfg_cycle - core_release_cfg < 24);
+  endtask
+
+  // core_reset_seen around core resets, with no traffic
+  task automatic reset_seen_sweep();
+    int lengths [6] = '{4, 5, 7, 12, 18, 24};
+    logic [31:0] status;
+
+    // power-up
+    wait_reset_seen("power-up");
+    csr_write(ADDR_STATUS, 32'h10);
+    csr_read(ADDR_STATUS, status);
+    if (status[4]) fail("STATUS.core_reset_seen not cleared by writing 1 after power-up");
+
+    // W1C soon after the first read of 1
+    foreach (lengths[i])
+      for (int delay = 0; delay < 4; delay += 1 + i % 2)
+        w1c_after_core_reset(lengths[i], delay);
+
+    // W1C while rst_n is low, after an earlier setting
+    set_rst_n(1'b0);
+    clk_wait(6);
+    set_rst_n(1'b1);
+    wait_reset_seen("a core reset of 6 clk edges");
+    set_rst_n(1'b0);
+    cfg_wait(6);
+    csr_read(ADDR_STATUS, status);
+    if (!status[4]) fail("STATUS.core_reset_seen lost at the next core reset");
+    csr_write(ADDR_STATUS, 32'h10);
+    repeat (3) begin
+      csr_read(ADDR_STATUS, status);
+      if (status[4]) fail("STATUS.core_reset_seen not cleared by writing 1 during a core reset");
+      cfg_wait(3);
+    end
+    set_rst_n(1'b1);
+    wait_reset_seen("a core reset with a W1C during it");
   endtask
 
   task automatic run_reset_core();
     logic [31:0] value;
+    reset_seen_sweep();
+
+    // cleared for the first reset with reads
+    csr_write(ADDR_STATUS, 32'h10);
+    csr_read(ADDR_STATUS, value);
+    if (value[4]) fail("STATUS.core_reset_seen not cleared by writing 1 after the sweep");
+    forget_tallies();
     load_case("reset_core_pre");
     light_pressure();
     set_enable(1'b1);
@@ -937,10 +1027,12 @@
 
   // BEATS read back after a short core reset. The snapshot that first holds the cleared count
   // also carries core_reset_seen, so BEATS may fall once and only with core_reset_seen set.
+  // The bit is set within 16 cfg_clk cycles of the release and then stays set.
   task automatic check_short_reset(string placement, longint previous);
     logic [31:0] beats, status;
     longint last = 0, now, oldest;
     bit fallen = 1'b0;
+    bit seen = 1'b0;
     for (int i = 0; i < SNAPSHOT_WAIT / 4; i++) begin
       oldest = beats_by_cfg[(cfg_cycle - 18) % 64];
       csr_read(ADDR_BEATS, beats);
@@ -953,12 +1045,17 @@
       end
       if (fallen && !status[4])
         fail($sformatf("BEATS cleared by a short core reset (%s) that STATUS.core_reset_seen missed", placement));
+      if (seen && !status[4])
+        fail($sformatf("STATUS.core_reset_seen fell with no write after a short core reset (%s)", placement));
+      if (!status[4] && cfg_cycle - core_release_cfg > 16)
+        fail($sformatf("STATUS.core_reset_seen not set %0d cfg_clk cycles after a core reset of 3 clk cycles (%s)",
+                       cfg_cycle - core_release_cfg, placement));
       if (beats > (fallen || now > previous ? now : previous))
         fail($sformatf("BEATS %0d after a short core reset (%s), bench %0d before it and %0d after", beats, placement,
                        previous, now));
+      seen = status[4];
       last = beats;
     end
-    if (!status[4]) fail($sformatf("STATUS.core_reset_seen not set by a core reset of 3 clk cycles (%s)", placement));
     if (beats < oldest)
       fail($sformatf("BEATS %0d older than 16 cfg_clk cycles after a short core reset (%s)", beats, placement));
   endtask
@@ -1008,16 +1105,17 @@
 
     short_reset_sweep();
 
-    // a core reset alone sets core_reset_seen, the register-port reset clears it
+    // A core reset alone sets core_reset_seen, the register-port reset clears it. The W1C
+    // comes first, so that the bit is still set when the register-port reset is asserted.
+    csr_write(ADDR_STATUS, 32'h10);
+    csr_read(ADDR_STATUS, value);
+    if (value[4]) fail("STATUS.core_reset_seen not cleared by writing 1");
     set_enable(1'b1);
     core_reset_mid_traffic("reset_cfg", 1'b0);
     no_pressure();
     cfg_wait(SNAPSHOT_WAIT);
     csr_read(ADDR_STATUS, value);
     if (!value[4]) fail("STATUS.core_reset_seen not set by a core reset");
-    csr_write(ADDR_STATUS, 32'h10);
-    csr_read(ADDR_STATUS, value);
-    if (value[4]) fail("STATUS.core_reset_seen not cleared by writing 1");
 
     set_enable(1'b1);
     wait_results(10);
@@ -1098,6 +1196,25 @@
     wait_results(instr_total);
   endtask
 
+  // Register port released first, then rst_n some 60 cfg_clk cycles later. No snapshot
+  // arrives before rst_n rises, so the counters, STEP_GAP and STATUS read 0.
+  task automatic release_cfg_first(string when);
+    logic [7:0] counters [5] = '{ADDR_BLOCKS, ADDR_BUSY, ADDR_BEATS, ADDR_STALLS, ADDR_STEP_GAP};
+    set_cfg_rst_n(1'b1);
+    cfg_wait(30);
+    repeat (2) begin
+      foreach (counters[i])
+        csr_expect(counters[i], 0, {"counter with rst_n held low ", when});
+      csr_expect(ADDR_STATUS, 0, {"STATUS with rst_n held low ", when});
+      cfg_wait(4);
+    end
+    set_rst_n(1'b1);
+    wait_reset_seen({"the release of rst_n ", when});
+    foreach (counters[i])
+      csr_expect(counters[i], 0, {"counter after the release of rst_n ", when});
+    csr_expect(ADDR_STATUS, 32'h10, {"STATUS after the release of rst_n ", when});
+  endtask
+
   task automatic run_registers();
     int stall_target = 1100;
     int first_window;
@@ -1188,6 +1305,21 @@
     cfg_wait(16);
     csr_expect(ADDR_BLOCKS, instr_total - instr_through(1), "BLOCKS 16 cfg_clk cycles after the last result");
     csr_expect(ADDR_BEATS, fill_total - fill_through(1), "BEATS 16 cfg_clk cycles after the last result");
+
+    // both resets again, with counts in the snapshot, and the register port released first
+    if (cfg_first) begin
+      traffic_idle = 1'b1;
+      fork
+        set_rst_n(1'b0);
+        set_cfg_rst_n(1'b0);
+      join
+      cfg_wait(8);
+      release_cfg_first("after traffic");
+      // the streams had ended, and the drivers restart them at the core reset
+      fill_next = fill_total;
+      instr_next = instr_total;
+      forget_tallies();
+    end
   endtask
 
   // Sequence
@@ -1195,13 +1327,19 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_cycles=%d", max_cycles));
+    cfg_first = $test$plusargs("cfg_first");
     void'($urandom(seed));
     $display("test %s, seed %0d", test_name, seed);
 
-    // power-up: both resets, released apart from the clock edges
+    // power-up: both resets, released apart from the clock edges, the register port first
+    // with +cfg_first
     cfg_wait(8);
-    set_rst_n(1'b1);
-    set_cfg_rst_n(1'b1);
+    if (cfg_first)
+      release_cfg_first("at power-up");
+    else begin
+      set_rst_n(1'b1);
+      set_cfg_rst_n(1'b1);
+    end
     cfg_wait(6);
     forget_tallies();
 
