--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -2599,7 +2599,7 @@
   localparam int SWEEP_FIRST  = -4;
   localparam int SWEEP_LAST   = 8;
 
-  // Hold-off of a later store behind a 32-bit window store, in cycles
+  // Hold-off after a 32-bit window store, in cycles
   localparam int HOLD_OFF_CYCLES = 4;
 
   logic [31:0] event_address;
@@ -2696,17 +2696,20 @@
   // --------------------------------------------------------------------------
   // An uncached store behind nothing (0), a counter write (1), a 1-byte
   // counter store (2), an INJECT (3) or a WAY_DISABLE store that changes
-  // nothing (4), accepted one edge earlier. The delay runs from its
-  // acceptance to the first edge that samples AWVALID.
+  // nothing (4), accepted one edge earlier, or between a counter write and
+  // a write of CNT_AXI_ERROR, each one edge apart (5). The delay runs from
+  // its acceptance to the first edge that samples AWVALID.
   task automatic store_behind(int kind, output int delay);
     int first;
     int second;
+    int third;
     int waited;
     wait_quiet(8);
     first  = new_label();
     second = new_label();
+    third  = new_label();
     case (kind)
-      1: push_register_store(CFG_CNT_CORRECTABLE, 16'h0101, first);
+      1, 5: push_register_store(CFG_CNT_CORRECTABLE, 16'h0101, first);
       2: push_partial_store(CFG_CNT_CORRECTABLE, 2'd0, 0, PARTIAL_DATA, 1, first);
       3: push_register_store(CFG_INJECT, 16'h0015, first);
       4: push_register_store(CFG_WAY_DISABLE, 16'(reference_way_disable), first);
@@ -2714,6 +2717,9 @@
       end
     endcase
     push_store(UNCACHED_BASE + 32'hC00, 2'd3, 64'h0C0C_0000_0000_0C0C + 64'(kind), 1, second);
+    if (kind == 5) begin
+      push_register_store(CFG_CNT_AXI_ERROR, 16'h0105, third);
+    end
     wait_accept(second);
     if (kind != 0 && captured_accept[second] - captured_accept[first] != 1) begin
       fail($sformatf("uncached store accepted %0d edges behind window store kind %0d",
@@ -2725,6 +2731,13 @@
       waited++;
     end
     delay = int'(cycle - captured_accept[second]);
+    if (kind == 5) begin
+      wait_accept(third);
+      if (captured_accept[third] - captured_accept[second] != 1) begin
+        fail($sformatf("write of CNT_AXI_ERROR accepted %0d edges behind the uncached store",
+                       captured_accept[third] - captured_accept[second]));
+      end
+    end
     wait_quiet(8);
   endtask
 
@@ -2748,7 +2761,7 @@
 
   task automatic measure_window_timing();
     int label;
-    int delay [5];
+    int delay [6];
     int latency [3];
 
     // INJECT with the buffer empty
@@ -2771,16 +2784,25 @@
     check_window("an INJECT");
 
     // stores behind window stores
-    for (int kind = 0; kind < 5; kind++) begin
+    for (int kind = 0; kind < 6; kind++) begin
       store_behind(kind, delay[kind]);
     end
     set_counter(0, 16'h0101);
+    set_counter(2, 16'h0105);
     set_counter(3, reference_counters[3] + 1);
-    $display("window timing: uncached store to AWVALID %0d edges alone, %0d behind a counter write, %0d behind a 1-byte store, %0d behind an INJECT, %0d behind a WAY_DISABLE store",
-             delay[0], delay[1], delay[2], delay[3], delay[4]);
-    if (delay[1] != delay[0] + HOLD_OFF_CYCLES || delay[3] != delay[0] + HOLD_OFF_CYCLES) begin
+    $display("window timing: uncached store to AWVALID %0d edges alone, %0d behind a counter write, %0d behind a 1-byte store, %0d behind an INJECT, %0d behind a WAY_DISABLE store, %0d between a counter write and a write of CNT_AXI_ERROR",
+             delay[0], delay[1], delay[2], delay[3], delay[4], delay[5]);
+    $display("FIGURE store_wait_behind_window_cycles %0d",
+             (delay[1] > delay[3] ? delay[1] : delay[3]) - delay[0]);
+
+    // no hold-off without a younger window store
+    if (delay[1] != delay[0] || delay[3] != delay[0]) begin
       fail($sformatf("a store behind a 32-bit window store waited %0d and %0d edges, expected %0d",
-                     delay[1], delay[3], delay[0] + HOLD_OFF_CYCLES));
+                     delay[1], delay[3], delay[0]));
+    end
+    if (delay[5] != delay[0] + HOLD_OFF_CYCLES) begin
+      fail($sformatf("a store between a 32-bit window store and a write of CNT_AXI_ERROR waited %0d edges, expected %0d",
+                     delay[5], delay[0] + HOLD_OFF_CYCLES));
     end
     if (delay[2] != delay[0]) begin
       fail($sformatf("a store behind a 1-byte window store waited %0d edges, expected %0d",
--- a/tb/l1d_tb_directed.sv
+++ b/tb/l1d_tb_directed.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// l1d_tb_directed.sv : directed shortest-reset and store burst runs
+// l1d_tb_directed.sv : directed reset, store burst and counter order runs
 // ============================================================================
 
 module l1d_tb_directed;
@@ -959,6 +959,10 @@
   localparam int          BURST_STORES = 8;
   localparam int          B_LATENCY    = 4;
 
+  // A plain store passes the hold-off of an older window store, so the burst
+  // takes as long behind one as alone.
+  localparam int          BURST_CYCLES = 17;
+
   task automatic store_burst(string run, bit behind_window, output int cycles);
     int          labels [BURST_STORES];
     int          window_label;
@@ -1043,8 +1047,9 @@
     store_burst("store_burst behind a window store", 1, behind);
     $display("FIGURE store_burst_cycles %0d", plain);
     $display("FIGURE store_burst_after_window_cycles %0d", behind);
-    if (plain <= 0 || behind < plain) begin
-      fail($sformatf("store burst took %0d cycles behind a window store and %0d alone", behind, plain));
+    if (plain <= 0 || plain > BURST_CYCLES || behind != plain) begin
+      fail($sformatf("store burst took %0d cycles behind a window store and %0d alone, expected both equal and at most %0d",
+                     behind, plain, BURST_CYCLES));
     end
 
     // the window store took effect
@@ -1056,6 +1061,251 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Test: write_then_error and error_then_write
+  // --------------------------------------------------------------------------
+  // Two or three stores accepted on consecutive edges: an optional window
+  // store ahead, then a counter write and a plain store whose event must be
+  // counted on top of the written value, in either order. Every case runs at
+  // B latencies 1 to 8.
+  localparam logic [31:0] ERROR_STORE_ADDRESS = UNCACHED_BASE + 32'hA40;
+  localparam int          EVENT_TAG           = 'h6200;
+  localparam int          INSTALL_SETTLE      = 64;
+  localparam int          INJECT_LATENCY      = 7;
+  localparam int          LATENCY_FIRST       = 1;
+  localparam int          LATENCY_LAST        = 8;
+
+  typedef enum {
+    AHEAD_NONE,
+    AHEAD_WRITE,
+    AHEAD_INJECT
+  } ahead_t;
+
+  logic [31:0]     event_address;
+  longint unsigned b_error_edges [$];
+  int              error_code_cycles = 0;
+  longint unsigned error_code_first  = 0;
+
+  always @(posedge clk) begin
+    if (rst_n && axi_bvalid && axi_bready && axi_bresp[1]) begin
+      b_error_edges.push_back(cycle);
+    end
+  end
+
+  // An INJECT shows the error code once, so the running check is off for it
+  always @(negedge clk) begin
+    if (!fcu_watch && rst_n && !healthy(fcu_err)) begin
+      if (error_code_cycles == 0) begin
+        error_code_first = cycle;
+      end
+      error_code_cycles++;
+    end
+  end
+
+  function automatic string ahead_text(ahead_t ahead);
+    case (ahead)
+      AHEAD_WRITE:  return "behind a counter write";
+      AHEAD_INJECT: return "behind an INJECT";
+      default:      return "alone";
+    endcase
+  endfunction
+
+  function automatic string event_name(bit correctable);
+    if (correctable) begin
+      return "correctable";
+    end
+    return "axi";
+  endfunction
+
+  function automatic string counter_name(bit correctable);
+    if (correctable) begin
+      return "CNT_CORRECTABLE";
+    end
+    return "CNT_AXI_ERROR";
+  endfunction
+
+  function automatic void push_register_store(logic [5:0] index, logic [15:0] value, int label = -1);
+    logic [31:0] address;
+    address = window_address(index);
+    push_store(address, 2'd2, 64'(value) << (32 * address[2]), 1, label);
+  endfunction
+
+  // The scoreboard compares no counter here, and takes the value read
+  task automatic read_counter(int counter, output int value);
+    int          label;
+    logic [31:0] address;
+    address        = window_address(CFG_CNT_CORRECTABLE + 6'(counter));
+    label          = new_label();
+    counters_exact = 0;
+    push_load(address, 2'd2, 1, label);
+    wait_label(label);
+    counters_exact = 1;
+    value = captured_data.exists(label) ? int'((captured_data[label] >> (32 * address[2])) & 64'hFFFF) : -1;
+    reference_counters[counter] = 16'(value);
+  endtask
+
+  // The window store ahead, pushed first, with its own label
+  function automatic void push_ahead(ahead_t ahead, int label);
+    case (ahead)
+      AHEAD_WRITE:  push_register_store(CFG_CNT_MISMATCH, 16'h0B00, label);
+      AHEAD_INJECT: push_register_store(CFG_INJECT, 16'h0015, label);
+      default: begin
+      end
+    endcase
+  endfunction
+
+  // Line of the correctable event, installed once per run
+  task automatic install_event_line();
+    event_address = cache_address(EVENT_TAG, 9, 2);
+    push_load(event_address);
+    wait_quiet(INSTALL_SETTLE);
+  endtask
+
+  // A data bit in the upper half of the word, which the 4-byte store leaves
+  function automatic void flip_event_word(int serial);
+    for (int way = 0; way < WAYS; way++) begin
+      l1d_fault_pkg::flip(l1d_fault_pkg::data_id(int'(event_address[3]), way), int'(event_address[11:4]),
+                          64'h1 << (32 + serial % 32));
+    end
+  endfunction
+
+  // One case, ok when the counter holds the written value plus one
+  task automatic counter_case(string run, bit write_first, bit correctable, ahead_t ahead, int latency,
+                              output bit ok);
+    int          ahead_label;
+    int          write_label;
+    int          store_label;
+    int          order [$];
+    int          counter;
+    logic [5:0]  index;
+    logic [15:0] value;
+    int          now;
+    string       accepts;
+    string       timing;
+
+    wait_quiet(8);
+    b_latency_min = latency;
+    b_latency_max = latency;
+    counter       = correctable ? 0 : 2;
+    index         = CFG_CNT_CORRECTABLE + 6'(counter);
+    value         = 16'h0E00 + 16'(int'(write_first) << 7) + 16'(int'(correctable) << 6) +
+                    16'(int'(ahead) << 4) + 16'(latency);
+    if (correctable) begin
+      flip_event_word(latency + 8 * int'(ahead));
+    end
+    b_error_edges.delete();
+    error_code_cycles = 0;
+    if (ahead == AHEAD_INJECT) begin
+      fcu_watch = 0;
+    end
+
+    ahead_label = new_label();
+    write_label = new_label();
+    store_label = new_label();
+    if (ahead != AHEAD_NONE) begin
+      push_ahead(ahead, ahead_label);
+      order.push_back(ahead_label);
+    end
+    if (write_first) begin
+      push_register_store(index, value, write_label);
+      order.push_back(write_label);
+    end
+    if (correctable) begin
+      push_store(event_address, 2'd2, 64'h0000_0000_C0DE_0000 + 64'(latency), 0, store_label);
+    end else begin
+      push_store(ERROR_STORE_ADDRESS, 2'd3, 64'h0E0E_0000_0000_0000 + 64'(value), 1, store_label);
+    end
+    order.push_back(store_label);
+    if (!write_first) begin
+      push_register_store(index, value, write_label);
+      order.push_back(write_label);
+    end
+    wait_accept(order[$]);
+    wait_quiet(8);
+    wait_cycles(INJECT_LATENCY + 8);
+
+    // accepted on consecutive edges
+    ok      = 1;
+    accepts = "";
+    foreach (order[position]) begin
+      accepts = {accepts, $sformatf(" %0d", longint'(captured_accept[order[position]]) -
+                                           longint'(captured_accept[order[0]]))};
+      if (captured_accept[order[position]] - captured_accept[order[0]] != longint'(position)) begin
+        ok = 0;
+      end
+    end
+    if (!ok) begin
+      fail($sformatf("%s %s, B latency %0d: stores accepted at%s, not on consecutive edges", run,
+                     ahead_text(ahead), latency, accepts));
+    end
+
+    // one B error for the uncached store, none for the cacheable one
+    timing = "";
+    if (b_error_edges.size() != (correctable ? 0 : 1)) begin
+      fail($sformatf("%s %s, B latency %0d: %0d B errors, expected %0d", run, ahead_text(ahead), latency,
+                     b_error_edges.size(), correctable ? 0 : 1));
+      ok = 0;
+    end else if (!correctable) begin
+      timing = $sformatf(", B error at %0d", longint'(b_error_edges[0]) - longint'(captured_accept[order[0]]));
+    end
+
+    if (ahead == AHEAD_INJECT) begin
+      if (error_code_cycles != 1 || error_code_first - captured_accept[ahead_label] != longint'(INJECT_LATENCY)) begin
+        fail($sformatf("%s: INJECT showed the error code for %0d cycles from edge %0d, expected 1 from %0d",
+                       run, error_code_cycles, longint'(error_code_first) - longint'(captured_accept[ahead_label]),
+                       INJECT_LATENCY));
+      end
+      reference_counters[3] = reference_counters[3] + 16'd1;
+      fcu_watch = 1;
+    end
+
+    read_counter(counter, now);
+    ok = ok && (now == int'(value) + 1);
+    $display("%s %s, B latency %0d: accepted at%s%s, %s %04h, expected %04h %s", run, ahead_text(ahead),
+             latency, accepts, timing, counter_name(correctable), now, value + 16'd1,
+             ok ? "pass" : "FAIL");
+    if (now != int'(value) + 1) begin
+      fail($sformatf("%s %s, B latency %0d: %s holds %04h, expected the written %04h plus one", run,
+                     ahead_text(ahead), latency, counter_name(correctable), now, value));
+    end
+  endtask
+
+  task automatic test_counter_order(string run, bit write_first);
+    int cases;
+    int passed;
+    bit ok;
+
+    counters_exact  = 1;
+    watchdog_cycles = 60_000;
+    power_up();
+    quick_memory();
+    write_response_word[word_of(ERROR_STORE_ADDRESS)] = AXI_SLVERR;
+    if (write_first) begin
+      install_event_line();
+    end
+
+    cases  = 0;
+    passed = 0;
+    for (int kind = 0; kind < (write_first ? 2 : 1); kind++) begin
+      for (int ahead = AHEAD_NONE; ahead <= AHEAD_INJECT; ahead++) begin
+        for (int latency = LATENCY_FIRST; latency <= LATENCY_LAST; latency++) begin
+          counter_case($sformatf("%s %s", run, event_name(1'(kind))), write_first, 1'(kind),
+                       ahead_t'(ahead), latency, ok);
+          cases++;
+          passed += ok;
+        end
+      end
+    end
+    $display("FIGURE %s_counted %0d of %0d", run, passed, cases);
+
+    // the counters as the window stores and events left them
+    for (int counter = 0; counter < 4; counter++) begin
+      push_load(window_address(CFG_CNT_CORRECTABLE + 6'(counter)), 2'd2, 1);
+    end
+    wait_quiet(8);
+    write_response_word.delete();
+  endtask
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
@@ -1073,9 +1323,11 @@
     $display("laiwu_l1d directed testbench: test %s seed %0d", test_name, seed);
 
     case (test_name)
-      "reset3":      test_reset3();
-      "store_burst": test_store_burst();
-      default:       fail($sformatf("unknown test %s", test_name));
+      "reset3":           test_reset3();
+      "store_burst":      test_store_burst();
+      "write_then_error": test_counter_order("write_then_error", 1);
+      "error_then_write": test_counter_order("error_then_write", 0);
+      default:            fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
   end
