STATUS.DRAINED: drained register, its synchronizer and STATUS bit 3

diff -ru a/rtl/top/rast_config_slave.sv b/rtl/top/rast_config_slave.sv
--- a/rtl/top/rast_config_slave.sv
+++ b/rtl/top/rast_config_slave.sv
@@ -29,7 +29,8 @@
 
   // Core status
   input  logic        core_reset_n,
-  input  logic        core_idle
+  input  logic        core_idle,
+  input  logic        drained
 );
 
   // --------------------------------------------------------------------------
@@ -47,6 +48,7 @@
   logic ack_sync;
   logic core_reset_sync_n;
   logic core_idle_sync;
+  logic drained_sync;
 
   rast_sync #(
     .WIDTH (1)
@@ -73,6 +75,14 @@
     .data_out (core_idle_sync)
   );
 
+  rast_sync #(
+    .WIDTH (1)
+  ) u_drained_status_sync (
+    .clk      (clk),
+    .data_in  (drained),
+    .data_out (drained_sync)
+  );
+
   // --------------------------------------------------------------------------
   // Address phase
   // --------------------------------------------------------------------------
@@ -283,6 +293,9 @@
         read_word[0] = commit_request || commit_waiting || ack_sync;
         read_word[1] = !core_reset_sync_n;
         read_word[2] = core_idle_sync;
+        // The two bits cross on separate synchronizers, so DRAINED is
+        // qualified by CORE_IDLE to keep a read from showing it alone.
+        read_word[3] = drained_sync && core_idle_sync;
       end
       default: begin
         read_word = staging_view[data_view];
diff -ru a/rtl/top/rast_stamp_queue.sv b/rtl/top/rast_stamp_queue.sv
--- a/rtl/top/rast_stamp_queue.sv
+++ b/rtl/top/rast_stamp_queue.sv
@@ -18,7 +18,10 @@
   // To the stream output
   output logic                   stream_valid,
   output logic [STAMP_WIDTH-1:0] stream_stamp,
-  input  logic                   slot_return
+  input  logic                   slot_return,
+
+  // Drain status
+  output logic                   empty
 );
 
   // A read takes one of the slots of the stream FIFO and its output
@@ -42,6 +45,10 @@
   // full.
   assign read_enable = (used != 8'd0) && ((slots_free != 3'd0) || slot_return);
 
+  // A stamp in the SRAM is either being read or was written in the last
+  // cycle, when its tile does not yet report idle, so used is left out.
+  assign empty = !read_valid && !stream_valid;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       write_pointer <= 7'd0;
diff -ru a/rtl/top/rast_stream_output.sv b/rtl/top/rast_stream_output.sv
--- a/rtl/top/rast_stream_output.sv
+++ b/rtl/top/rast_stream_output.sv
@@ -19,7 +19,10 @@
   // Stream port
   output logic                   stamp_valid,
   input  logic                   stamp_ready,
-  output logic [STAMP_WIDTH-1:0] stamp
+  output logic [STAMP_WIDTH-1:0] stamp,
+
+  // Drain status
+  output logic                   empty
 );
 
   logic [STAMP_WIDTH-1:0] fifo [STREAM_FIFO_DEPTH];
@@ -37,6 +40,7 @@
   assign stamp_valid = output_valid & reset_sync_n;
   assign transfer    = stamp_valid & stamp_ready;
   assign pop         = (count != 3'd0) && (!output_valid || transfer);
+  assign empty       = (count == 3'd0) && !output_valid;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ru a/rtl/top/rast_top.sv b/rtl/top/rast_top.sv
--- a/rtl/top/rast_top.sv
+++ b/rtl/top/rast_top.sv
@@ -92,6 +92,7 @@
   logic                   commit_ack;
   logic                   commit_hold_next;
   logic                   core_idle;
+  logic                   drained;
   logic [TILES-1:0][1:0]  cfg_mode;
   logic [TILES-1:0][2:0]  cfg_slot;
   logic [TILES-1:0][1:0]  cfg_layer;
@@ -117,7 +118,8 @@
     .commit_request (commit_request),
     .commit_ack     (commit_ack),
     .core_reset_n   (reset_sync_n),
-    .core_idle      (core_idle)
+    .core_idle      (core_idle),
+    .drained        (drained)
   );
 
   rast_commit u_commit (
@@ -219,14 +221,25 @@
   );
 
   // ==========================================================================
-  // Core idle
+  // Core idle and drained
   // ==========================================================================
+  // Each tile's idle flag covers its stamp output register, so the stamp
+  // path adds only the queues' read stages and the stream outputs. The
+  // next idle state, reset included, and the stamp path's state are kept as
+  // nets of their own, so that the late idle term meets the stamp term in
+  // one gate at the register.
+  (* keep *) logic  core_idle_next;
+  (* keep *) logic  stamps_clear;
+  logic [TILES-1:0] queue_empty;
+  logic [TILES-1:0] output_empty;
+
+  assign core_idle_next = core_reset_n && reservations_clear && !buffer_valid && dispatch_empty
+                       && credits_full && (&bc_idle);
+  assign stamps_clear   = (&queue_empty) && (&output_empty);
+
   always_ff @(posedge core_clk) begin
-    if (!core_reset_n) begin
-      core_idle <= 1'b0;
-    end else begin
-      core_idle <= reservations_clear && !buffer_valid && dispatch_empty && credits_full && (&bc_idle);
-    end
+    core_idle <= core_idle_next;
+    drained   <= core_idle_next && stamps_clear;
   end
 
   // ==========================================================================
@@ -281,7 +294,8 @@
       .st_credit    (st_credit),
       .stream_valid (stream_valid),
       .stream_stamp (stream_stamp),
-      .slot_return  (slot_return)
+      .slot_return  (slot_return),
+      .empty        (queue_empty[t])
     );
 
     rast_stream_output u_stream_output (
@@ -294,7 +308,8 @@
       .slot_return  (slot_return),
       .stamp_valid  (stamp_valid[t]),
       .stamp_ready  (stamp_ready[t]),
-      .stamp        (stamp)
+      .stamp        (stamp),
+      .empty        (output_empty[t])
     );
 
     assign stamp_mask[16*t +: 16] = stamp[15:0];
