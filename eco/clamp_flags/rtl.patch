Release 1.1 RTL: clamp flags in result bits 44 and 45, ID revision 2 (for patch -p1 at the project's root)

diff --git a/rtl/me_regs.sv b/rtl/me_regs.sv
index 1ef14f4..c7a99cb 100644
--- a/rtl/me_regs.sv
+++ b/rtl/me_regs.sv
@@ -30,7 +30,7 @@ module me_regs (
     input  logic        snap_reset_mark
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4F4D_0001;
+    localparam logic [31:0] ID_VALUE = 32'h4F4D_0002;
 
     localparam logic [5:0] ADDR_ID = 6'h00;
     localparam logic [5:0] ADDR_CONTROL = 6'h01;
diff --git a/rtl/me_result_queue.sv b/rtl/me_result_queue.sv
index c6e4470..61e488e 100644
--- a/rtl/me_result_queue.sv
+++ b/rtl/me_result_queue.sv
@@ -11,6 +11,7 @@ module me_result_queue (
     input  logic        reserve,
     output logic        reserve_ready,
     output logic [1:0]  reserve_id,
+    input  logic [1:0]  reserve_clamped,
 
     input  logic        write_valid,
     input  logic [1:0]  write_id,
@@ -24,6 +25,7 @@ module me_result_queue (
 );
 
     logic [43:0] position [4];
+    logic [1:0]  clamped [4];
     logic [3:0]  written;
     logic [1:0]  drain_ptr;
     logic [2:0]  reserved;
@@ -56,6 +58,12 @@ module me_result_queue (
             position[write_id] <= write_data;
     end
 
+    // clamp flags, known at issue
+    always_ff @(posedge clk) begin
+        if (reserve)
+            clamped[reserve_id] <= reserve_clamped;
+    end
+
     for (genvar i = 0; i < 4; i++) begin : g_written
         always_ff @(posedge clk) begin
             if (rst)
@@ -69,6 +77,7 @@ module me_result_queue (
 
     // output register
     logic [43:0] out_data;
+    logic [1:0]  out_clamped;
 
     always_ff @(posedge clk) begin
         if (rst_early || rst)
@@ -82,7 +91,12 @@ module me_result_queue (
             out_data <= position[drain_ptr];
     end
 
-    assign result_data = {4'd0, out_data};
+    always_ff @(posedge clk) begin
+        if (pop)
+            out_clamped <= clamped[drain_ptr];
+    end
+
+    assign result_data = {2'd0, out_clamped, out_data};
 
     // stalled cycles, counted one cycle late
     always_ff @(posedge clk) begin
diff --git a/rtl/me_search.sv b/rtl/me_search.sv
index 4c656b8..1f8842e 100644
--- a/rtl/me_search.sv
+++ b/rtl/me_search.sv
@@ -20,6 +20,8 @@ module me_search #(
   input  logic          issue_buffer,
   input  logic [1:0]    issue_entry,
   input  logic [1:0]    issue_id,
+  output logic          issue_clamped_x,
+  output logic          issue_clamped_y,
 
   input  logic [1535:0] ref_data,
   output logic          ref_release,
@@ -94,6 +96,8 @@ module me_search #(
     .issue_buffer   (issue_buffer),
     .issue_entry    (issue_entry),
     .issue_id       (issue_id),
+    .issue_clamped_x(issue_clamped_x),
+    .issue_clamped_y(issue_clamped_y),
     .step_done      (step_done),
     .step_slot      (step_slot),
     .step_center_x  (step_center_x),
diff --git a/rtl/me_sequencer.sv b/rtl/me_sequencer.sv
index dea1ad1..dc8be5b 100644
--- a/rtl/me_sequencer.sv
+++ b/rtl/me_sequencer.sv
@@ -20,6 +20,8 @@ module me_sequencer #(
   input  logic            issue_buffer,
   input  logic [1:0]      issue_entry,
   input  logic [1:0]      issue_id,
+  output logic            issue_clamped_x,
+  output logic            issue_clamped_y,
 
   input  logic            step_done,
   input  logic            step_slot,
@@ -163,6 +165,10 @@ module me_sequencer #(
     end
   end
 
+  // clamp flags for the result
+  assign issue_clamped_x = start_x < 8'sd8 || start_x > 8'sd48;
+  assign issue_clamped_y = start_y < 8'sd8 || start_y > 8'sd48;
+
   // A slot takes a new search at the edge that loads its last read, so the new search
   // can read in the next cycle.
   logic [1:0] free;
diff --git a/rtl/osoyoos_me.sv b/rtl/osoyoos_me.sv
index 9f3aea7..58f74b6 100644
--- a/rtl/osoyoos_me.sv
+++ b/rtl/osoyoos_me.sv
@@ -188,6 +188,8 @@ module osoyoos_me #(
 
     // search engine
     logic        search_done;
+    logic        issue_clamped_x;
+    logic        issue_clamped_y;
     logic [1:0]  search_id;
     logic [47:0] search_result;
     logic        busy;
@@ -210,6 +212,8 @@ module osoyoos_me #(
         .issue_buffer      (issue_buffer),
         .issue_entry       (issue_entry),
         .issue_id          (issue_id),
+        .issue_clamped_x   (issue_clamped_x),
+        .issue_clamped_y   (issue_clamped_y),
         .ref_data          (ref_data),
         .ref_release       (ref_release),
         .ref_release_entry (ref_release_entry),
@@ -238,6 +242,7 @@ module osoyoos_me #(
         .reserve      (reserve),
         .reserve_ready(reserve_ready),
         .reserve_id   (reserve_id),
+        .reserve_clamped({issue_clamped_y, issue_clamped_x}),
         .write_valid  (search_done),
         .write_id     (search_id),
         .write_data   (search_result[43:0]),
