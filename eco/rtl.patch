--- a/rtl/l1d_cfg.sv
+++ b/rtl/l1d_cfg.sv
@@ -73,13 +73,13 @@
     end
   end
 
-  // A write clears the counter even when an event arrives in the same cycle.
+  // A write loads the counter even when an event arrives in the same cycle.
   always_ff @(posedge clk) begin
     for (int counter = 0; counter < COUNTERS; counter++) begin
       if (rst) begin
         count[counter] <= '0;
       end else if (wr_valid && (wr_index == counter_index[counter])) begin
-        count[counter] <= '0;
+        count[counter] <= wr_data;
       end else if (counter_event[counter] != 2'd0) begin
         count[counter] <= count_sum[counter][16] ? 16'hFFFF : count_sum[counter][15:0];
       end
--- a/rtl/l1d_lane.sv
+++ b/rtl/l1d_lane.sv
@@ -490,6 +490,7 @@
     .fill_line         (fill_line),
     .cached_mode       (way_disable != 4'hF),
     .config_busy       (config_busy),
+    .window_settled    (window_settled),
     .engine_request    (store_request),
     .engine_addr       (store_engine_addr),
     .engine_data       (store_engine_data),
--- a/rtl/l1d_lane_config.sv
+++ b/rtl/l1d_lane_config.sv
@@ -33,7 +33,7 @@
   output logic [5:0]  cfg_wr_index,
   output logic [15:0] cfg_wr_data,
 
-  // window read hold-off
+  // window hold-off
   output logic        window_settled
 );
 
@@ -111,11 +111,12 @@
   end
 
   // --------------------------------------------------------------------------
-  // Window read hold-off
+  // Window hold-off
   // --------------------------------------------------------------------------
   // An INJECT write reaches CNT_MISMATCH 5 cycles after cfg_wr_valid, and a
   // window load raises cfg_rd_valid one cycle after it starts, so window loads
-  // start no earlier than 4 cycles after the strobe. The count begins with the
+  // start no earlier than 4 cycles after the strobe. Stores issue no earlier
+  // either, and raise their own strobe one cycle after they issue. The count begins with the
   // write request, a cycle ahead of the strobe. A load in S3 during the request
   // is older than the write, because a younger one still has it in its mask.
   localparam logic [2:0] SETTLE_CYCLES = 3'd4;
--- a/rtl/l1d_lane_store_buffer.sv
+++ b/rtl/l1d_lane_store_buffer.sv
@@ -47,6 +47,7 @@
   // drain
   input  logic                  cached_mode,
   input  logic                  config_busy,
+  input  logic                  window_settled,
   output logic                  engine_request,
   output logic [31:3]           engine_addr,
   output logic [63:0]           engine_data,
@@ -136,13 +137,17 @@
   logic       issue_engine_path;
   logic       issue_now;
   logic       issue_window;
+  logic       issue_word;
   logic [5:0] issue_index;
   logic [15:0] issue_cfg_data;
 
+  // No store issues during the hold-off of an older window store, so that a
+  // window store lands after every effect of the one before it.
   assign issue_ready = valid[issue_pointer] && !issued[issue_pointer]
                     && (wait_loads[issue_pointer] == 8'd0)
                     && (wait_fills[issue_pointer] == '0)
-                    && !config_busy;
+                    && !config_busy
+                    && window_settled;
 
   assign issue_engine_path = cacheable[issue_pointer] && cached_mode;
   assign issue_window      = issue_ready && window[issue_pointer];
@@ -164,12 +169,15 @@
   assign write_strobe = mask[issue_pointer];
 
   // Configuration window
+  // A window store of another size than four bytes issues and is freed like any
+  // window store, but writes no register.
   assign issue_index     = {word_addr[issue_pointer][7:3], offset[issue_pointer][2]};
+  assign issue_word      = (size[issue_pointer] == 2'd2);
   assign issue_cfg_data  = offset[issue_pointer][2] ? data[issue_pointer][47:32]
                                                     : data[issue_pointer][15:0];
-  assign config_start    = issue_window && (issue_index == CFG_WAY_DISABLE);
+  assign config_start    = issue_window && issue_word && (issue_index == CFG_WAY_DISABLE);
   assign config_value    = issue_cfg_data[3:0];
-  assign cfg_write_valid = issue_window && (issue_index != CFG_WAY_DISABLE);
+  assign cfg_write_valid = issue_window && issue_word && (issue_index != CFG_WAY_DISABLE);
   assign cfg_write_index = issue_index;
   assign cfg_write_data  = issue_cfg_data;
 
