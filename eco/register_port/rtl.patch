Releases 1.3 and 2.1 RTL: core_reset_seen from the snapshot's reset mark alone, and no snapshot answer during a core reset (for patch -p1 on release 1.1's copy)

diff -ru a/rtl/me_counters.sv b/rtl/me_counters.sv
--- a/rtl/me_counters.sv
+++ b/rtl/me_counters.sv
@@ -89,11 +89,16 @@
 
     assign capture = !rst && request && !snap_ack;
 
-    // The answer follows the request even during a core reset, so a short reset can
-    // never put the two sides out of phase. The holding registers keep the last
-    // snapshot meanwhile, because capture waits for the reset to end.
+    // During a core reset the answer can follow the request down but not up, so nothing
+    // is answered, and the register port copies nothing, until a snapshot can be taken
+    // after the reset. Reads meanwhile keep the last snapshot taken before it, or the
+    // zeros of the register port's own reset at power-up. The answer never moves without
+    // the request, so the two sides stay in phase.
     always_ff @(posedge clk) begin
-        snap_ack <= request;
+        if (rst)
+            snap_ack <= snap_ack && request;
+        else
+            snap_ack <= request;
     end
 
     // Set by a core reset and carried by the next snapshot, so that a reset
diff -ru a/rtl/me_regs.sv b/rtl/me_regs.sv
--- a/rtl/me_regs.sv
+++ b/rtl/me_regs.sv
@@ -15,7 +15,6 @@
     output logic        csr_ack,
     output logic [31:0] csr_rdata,
 
-    input  logic        core_rst,
     output logic        cfg_enable,
     output logic        cfg_clear,
 
@@ -41,9 +40,8 @@
     localparam logic [5:0] ADDR_STALLS = 6'h07;
     localparam logic [5:0] ADDR_STEP_GAP = 6'h08;
 
-    // crossings from clk
+    // crossing from clk
     logic answered;
-    logic core_rst_seen_level;
 
     me_sync u_snap_ack_sync (
         .clk (cfg_clk),
@@ -51,12 +49,6 @@
         .q   (answered)
     );
 
-    me_sync u_core_rst_sync (
-        .clk (cfg_clk),
-        .d   (core_rst),
-        .q   (core_rst_seen_level)
-    );
-
     // request decode
     logic       perform;
     logic       write;
@@ -107,6 +99,9 @@
     end
 
     // CONTROL and STATUS
+    // A core reset reaches core_reset_seen only through the reset mark of the first
+    // snapshot after it, which is copied exactly once, so a W1C after that copy holds
+    // until the next core reset.
     logic core_reset_seen;
 
     always_ff @(posedge cfg_clk) begin
@@ -123,7 +118,7 @@
     always_ff @(posedge cfg_clk) begin
         if (cfg_rst)
             core_reset_seen <= 1'b0;
-        else if (core_rst_seen_level || (copy && snap_reset_mark))
+        else if (copy && snap_reset_mark)
             core_reset_seen <= 1'b1;
         else if (write && word == ADDR_STATUS && csr_wdata[4])
             core_reset_seen <= 1'b0;
diff -ru a/rtl/osoyoos_me.sv b/rtl/osoyoos_me.sv
--- a/rtl/osoyoos_me.sv
+++ b/rtl/osoyoos_me.sv
@@ -300,7 +300,6 @@
         .csr_wdata         (csr_wdata),
         .csr_ack           (csr_ack),
         .csr_rdata         (csr_rdata),
-        .core_rst          (rst),
         .cfg_enable        (cfg_enable),
         .cfg_clear         (cfg_clear),
         .snap_req          (snap_req),
