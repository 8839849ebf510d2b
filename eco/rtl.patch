--- a/rtl/l1d_lane.sv
+++ b/rtl/l1d_lane.sv
@@ -95,6 +95,7 @@
   logic [63:0] head_wdata;
   logic        head_pop;
   logic        store_accept;
+  logic        window_store_queued;
 
   // replay
   logic        replay_valid;
@@ -300,7 +301,8 @@
     .head_id          (head_id),
     .head_addr        (head_addr),
     .head_wdata       (head_wdata),
-    .head_pop         (head_pop)
+    .head_pop         (head_pop),
+    .window_store_queued (window_store_queued)
   );
 
   // --------------------------------------------------------------------------
@@ -491,6 +493,7 @@
     .cached_mode       (way_disable != 4'hF),
     .config_busy       (config_busy),
     .window_settled    (window_settled),
+    .window_store_queued (window_store_queued),
     .engine_request    (store_request),
     .engine_addr       (store_engine_addr),
     .engine_data       (store_engine_data),
--- a/rtl/l1d_lane_input_queue.sv
+++ b/rtl/l1d_lane_input_queue.sv
@@ -31,7 +31,10 @@
   output logic [2:0]  head_id,
   output logic [31:0] head_addr,
   output logic [63:0] head_wdata,
-  input  logic        head_pop
+  input  logic        head_pop,
+
+  // any window store still in the queue
+  output logic        window_store_queued
 );
 
   localparam int DEPTH = 4;
@@ -116,4 +119,6 @@
   assign head_addr     = entry_addr[read_pointer];
   assign head_wdata    = entry_wdata[read_pointer];
 
+  assign window_store_queued = |(entry_valid & entry_write & entry_window);
+
 endmodule
--- a/rtl/l1d_lane_store_buffer.sv
+++ b/rtl/l1d_lane_store_buffer.sv
@@ -48,6 +48,7 @@
   input  logic                  cached_mode,
   input  logic                  config_busy,
   input  logic                  window_settled,
+  input  logic                  window_store_queued,
   output logic                  engine_request,
   output logic [31:3]           engine_addr,
   output logic [63:0]           engine_data,
@@ -141,13 +142,19 @@
   logic [5:0] issue_index;
   logic [15:0] issue_cfg_data;
 
-  // No store issues during the hold-off of an older window store, so that a
-  // window store lands after every effect of the one before it.
+  logic       window_store_pending;
+
+  // A window store waits out the hold-off of the window store before it, so that it lands after every
+  // effect of that one. A plain store waits too while a younger window store is buffered or queued:
+  // issued early, its B error could reach the counters before or with that store's write and be lost.
+  // Stores pass no pipeline stage, so the buffer and the queue hold every younger window store.
+  assign window_store_pending = |(valid & ~issued & window) || window_store_queued;
+
   assign issue_ready = valid[issue_pointer] && !issued[issue_pointer]
                     && (wait_loads[issue_pointer] == 8'd0)
                     && (wait_fills[issue_pointer] == '0)
                     && !config_busy
-                    && window_settled;
+                    && (window_settled || !window_store_pending);
 
   assign issue_engine_path = cacheable[issue_pointer] && cached_mode;
   assign issue_window      = issue_ready && window[issue_pointer];
