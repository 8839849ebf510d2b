Planted fault for make directed-eco2-fault, not part of any release: the shared counters take a
configuration write four cycles late, so that a younger store's error event can reach a counter before
the older write that loads it. The directed run write_then_error must fail on it.

--- a/rtl/l1d_cfg.sv
+++ b/rtl/l1d_cfg.sv
@@ -51,6 +51,15 @@
   // --------------------------------------------------------------------------
   localparam int COUNTERS = 4;
 
+  logic [3:0]       late_valid;
+  logic [3:0][5:0]  late_index;
+  logic [3:0][15:0] late_data;
+  always_ff @(posedge clk) begin
+    late_valid <= {late_valid[2:0], wr_valid};
+    late_index <= {late_index[2:0], wr_index};
+    late_data  <= {late_data[2:0], wr_data};
+  end
+
   logic [COUNTERS-1:0][5:0]  counter_index;
   logic [COUNTERS-1:0][1:0]  counter_event;
   logic [COUNTERS-1:0][15:0] count;
@@ -78,8 +87,8 @@
     for (int counter = 0; counter < COUNTERS; counter++) begin
       if (rst) begin
         count[counter] <= '0;
-      end else if (wr_valid && (wr_index == counter_index[counter])) begin
-        count[counter] <= wr_data;
+      end else if (late_valid[3] && (late_index[3] == counter_index[counter])) begin
+        count[counter] <= late_data[3];
       end else if (counter_event[counter] != 2'd0) begin
         count[counter] <= count_sum[counter][16] ? 16'hFFFF : count_sum[counter][15:0];
       end
