--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -256,6 +256,34 @@
     end
   end
 
+  // Counter events seen at the ports, by the first edge that samples the
+  // count: an errored R beat or B three edges after its handshake, and a
+  // cycle of the error code one edge after fcu_err shows it.
+  localparam int AXI_EVENT_EDGES      = 3;
+  localparam int MISMATCH_EVENT_EDGES = 1;
+
+  bit record_events       = 0;
+  int axi_events      [longint unsigned];
+  int mismatch_events [longint unsigned];
+  int double_errors       = 0;
+
+  always @(posedge clk) begin
+    int errors;
+    if (rst_n && record_events) begin
+      errors = int'(axi_rvalid && axi_rready && axi_rresp[1]) +
+               int'(axi_bvalid && axi_bready && axi_bresp[1]);
+      if (errors > 0) begin
+        axi_events[cycle + AXI_EVENT_EDGES] = errors;
+      end
+      if (errors == 2) begin
+        double_errors++;
+      end
+      if (fcu_err[0] === fcu_err[1]) begin
+        mismatch_events[cycle + MISMATCH_EVENT_EDGES] = 1;
+      end
+    end
+  end
+
   // ==========================================================================
   // Request helpers
   // ==========================================================================
@@ -328,6 +356,21 @@
     push_store(address, 2'd2, 64'(value) << (32 * address[2]), 1, label);
   endfunction
 
+  // Window stores of one, two or eight bytes, at a byte offset in the
+  // register's slot. An 8-byte store takes the aligned word of the slot.
+  function automatic void push_partial_store(logic [5:0] index, logic [1:0] size, int offset,
+                                             logic [63:0] data, bit uncached = 1,
+                                             int label = -1);
+    logic [31:0] address;
+    address = window_address(index);
+    case (size)
+      2'd3:    address[2:0] = 3'b000;
+      2'd1:    address[1:0] = 2'(offset) & 2'b10;
+      default: address[1:0] = 2'(offset);
+    endcase
+    push_store(address, size, data, uncached, label);
+  endfunction
+
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk);
   endtask
@@ -479,6 +522,7 @@
       "reset":      test_reset();
       "ordering":   test_ordering();
       "random":     test_random();
+      "window":     test_window();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -509,6 +553,11 @@
   localparam logic [15:0] WAY_PATTERNS [14] = '{16'h0, 16'h1, 16'h2, 16'h4, 16'h8, 16'h3, 16'h5,
                                                  16'h6, 16'h9, 16'hA, 16'hC, 16'h7, 16'hB, 16'hE};
 
+  localparam logic [5:0] WINDOW_REGISTERS [6] = '{CFG_WAY_DISABLE, CFG_INJECT, CFG_CNT_CORRECTABLE,
+                                                  CFG_CNT_UNCORRECTABLE, CFG_CNT_AXI_ERROR,
+                                                  CFG_CNT_MISMATCH};
+  localparam logic [1:0] PARTIAL_SIZES [3]    = '{2'd0, 2'd1, 2'd3};
+
   function automatic int pick(int range);
     return int'($urandom_range(range - 1, 0));
   endfunction
@@ -549,11 +598,16 @@
       roll = pick(100);
       size = 2'(pick(4));
       if (roll < traffic.window_percent) begin
-        if (pick(2) == 0) begin
-          push_register_store(CFG_WAY_DISABLE, WAY_PATTERNS[pick(14)]);
-        end else begin
-          push_load(window_address(CFG_WAY_DISABLE), 2'd2, 1'(pick(2)));
-        end
+        case (pick(4))
+          0: push_register_store(CFG_WAY_DISABLE, WAY_PATTERNS[pick(14)]);
+          1: push_load(window_address(CFG_WAY_DISABLE), 2'd2, 1'(pick(2)));
+          2: push_load(window_address(WINDOW_REGISTERS[pick(6)]), 2'd2, 1'(pick(2)));
+          default: begin
+            size = PARTIAL_SIZES[pick(3)];
+            push_partial_store(WINDOW_REGISTERS[pick(6)], size, pick(4), {$urandom(), $urandom()},
+                               1'(pick(2)));
+          end
+        endcase
         continue;
       end
 
@@ -1472,7 +1526,8 @@
   // ==========================================================================
   // Counter range
   // ==========================================================================
-  localparam int SATURATE_TAG = 'h5200;
+  localparam int          SATURATE_TAG    = 'h5200;
+  localparam logic [15:0] LOAD_VALUES [4] = '{16'hFFFF, 16'h8001, 16'h00FE, 16'h5A5A};
 
   // Each counter goes past bit 6. The AXI error counter is also driven into
   // saturation, with errored fills at one beat per cycle.
@@ -1505,22 +1560,22 @@
     check_counter("CNT_UNCORRECTABLE past 64 events", CFG_CNT_UNCORRECTABLE, 0, COUNT_EVENTS,
                   COUNT_EVENTS, now);
 
-    // a clearing write touches its own counter only
+    // a write loads its own counter only
     push_register_store(CFG_INJECT, 16'h0010);
     wait_quiet();
     for (int index = 0; index < 4; index++) begin
       read_register(CFG_CNT_CORRECTABLE + 6'(index), counts[index]);
       if (counts[index] <= 0) begin
-        fail($sformatf("counter %0d reads %0d before the clearing writes", index, counts[index]));
+        fail($sformatf("counter %0d reads %0d before the loading writes", index, counts[index]));
       end
     end
-    for (int cleared = 0; cleared < 4; cleared++) begin
-      write_register(CFG_CNT_CORRECTABLE + 6'(cleared), 16'hFFFF);
-      counts[cleared] = 0;
+    for (int loaded = 0; loaded < 4; loaded++) begin
+      write_register(CFG_CNT_CORRECTABLE + 6'(loaded), LOAD_VALUES[loaded]);
+      counts[loaded] = int'(LOAD_VALUES[loaded]);
       for (int index = 0; index < 4; index++) begin
-        check_counter($sformatf("counter %0d after a clearing write to counter %0d", index,
-                                cleared), CFG_CNT_CORRECTABLE + 6'(index), 0, counts[index],
-                      counts[index], now);
+        check_counter($sformatf("counter %0d after a write of %04h to counter %0d", index,
+                                LOAD_VALUES[loaded], loaded), CFG_CNT_CORRECTABLE + 6'(index), 0,
+                      counts[index], counts[index], now);
       end
     end
 
@@ -2524,6 +2579,686 @@
              now - counters[0]);
   endtask
 
+  // ==========================================================================
+  // Test: window
+  // ==========================================================================
+  localparam int          WINDOW_TAG    = 'h9000;
+  localparam logic [63:0] PARTIAL_DATA  = 64'h5AA5_C31A_5AA5_C31A;
+  localparam logic [15:0] PRESET_BASE   = 16'h6E01;
+  localparam logic [15:0] PRESETS [6]   = '{16'h0001, 16'h1234, 16'h8000, 16'hFFFE, 16'hFFFF,
+                                            16'h0000};
+  localparam logic [15:0] SATURATE_FROM [3] = '{16'hFFFE, 16'hFFFF, 16'h7FFF};
+  localparam logic [15:0] DOUBLE_FROM [4]   = '{16'hFFFE, 16'hFFFF, 16'hFFFD, 16'hFFFC};
+  localparam int          RESET_POINTS [4]  = '{1, 4, 9, 30};
+  localparam string       COUNTER_NAMES [4] = '{"CNT_CORRECTABLE", "CNT_UNCORRECTABLE",
+                                                "CNT_AXI_ERROR", "CNT_MISMATCH"};
+
+  // A counter write accepted at edge w holds from edge w + 4, with the store
+  // buffer empty. An event taken at that edge is lost.
+  localparam int WRITE_EDGES  = 4;
+  localparam int SWEEP_FIRST  = -4;
+  localparam int SWEEP_LAST   = 8;
+
+  // Hold-off of a later store behind a 32-bit window store, in cycles
+  localparam int HOLD_OFF_CYCLES = 4;
+
+  logic [31:0] event_address;
+  logic [31:0] error_load_address;
+  logic [31:0] error_store_address;
+
+  function automatic logic [5:0] counter_index(int counter);
+    return CFG_CNT_CORRECTABLE + 6'(counter);
+  endfunction
+
+  function automatic request_t window_store(logic [5:0] index, logic [15:0] value);
+    request_t request;
+    request          = blank_request();
+    request.write    = 1;
+    request.uncached = 1;
+    request.size     = 2'd2;
+    request.address  = window_address(index);
+    request.data     = 64'(value) << (32 * request.address[2]);
+    return request;
+  endfunction
+
+  // Value after a write accepted at edge written, with the events recorded
+  function automatic int count_after(int value, longint unsigned written,
+                                     int events [longint unsigned]);
+    foreach (events[taken]) begin
+      if (taken > written + WRITE_EDGES) begin
+        value = (value + events[taken] > 'hFFFF) ? 'hFFFF : value + events[taken];
+      end
+    end
+    return value;
+  endfunction
+
+  function automatic bit lands_on_event(longint unsigned written, int events [longint unsigned]);
+    return events.exists(written + WRITE_EDGES);
+  endfunction
+
+  // Every register is read back and compared with the reference
+  task automatic check_window(string what);
+    int failed;
+    failed = failures;
+    foreach (WINDOW_REGISTERS[position]) begin
+      push_load(window_address(WINDOW_REGISTERS[position]), 2'd2, 1'(position % 2));
+    end
+    wait_quiet(8);
+    if (failures != failed) begin
+      $display("  registers read back after %s", what);
+    end
+  endtask
+
+  task automatic preset_window(logic [3:0] ways);
+    write_register(CFG_WAY_DISABLE, 16'(ways));
+    for (int counter = 0; counter < 4; counter++) begin
+      write_register(counter_index(counter), PRESET_BASE + 16'(counter));
+    end
+    wait_quiet();
+    check_window("the presets");
+  endtask
+
+  // Exactly one event of the counter's class
+  task automatic cause_event(int counter, int serial);
+    case (counter)
+      0: begin
+        push_load(event_address);
+        wait_quiet(INSTALL_SETTLE);
+        flip_data_all_ways(event_address, 64'h1 << (serial % 64));
+        push_load(event_address);
+        wait_quiet(INSTALL_SETTLE);
+      end
+      1: begin
+        push_load(event_address);
+        wait_quiet(INSTALL_SETTLE);
+        flip_data_all_ways(event_address, 64'h3 << (serial % 63));
+        push_load(event_address);
+        wait_quiet(INSTALL_SETTLE);
+      end
+      2: begin
+        push_load(error_load_address, 2'd3, 1);
+        wait_quiet();
+      end
+      default: begin
+        push_register_store(CFG_INJECT, 16'h0010 | 16'(serial % 16));
+        wait_quiet();
+        wait_cycles(16);
+      end
+    endcase
+  endtask
+
+  function automatic void set_counter(int counter, int value);
+    reference_counters[counter] = 16'(value);
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Timing through the ports
+  // --------------------------------------------------------------------------
+  // An uncached store behind nothing (0), a counter write (1), a 1-byte
+  // counter store (2), an INJECT (3) or a WAY_DISABLE store that changes
+  // nothing (4), accepted one edge earlier. The delay runs from its
+  // acceptance to the first edge that samples AWVALID.
+  task automatic store_behind(int kind, output int delay);
+    int first;
+    int second;
+    int waited;
+    wait_quiet(8);
+    first  = new_label();
+    second = new_label();
+    case (kind)
+      1: push_register_store(CFG_CNT_CORRECTABLE, 16'h0101, first);
+      2: push_partial_store(CFG_CNT_CORRECTABLE, 2'd0, 0, PARTIAL_DATA, 1, first);
+      3: push_register_store(CFG_INJECT, 16'h0015, first);
+      4: push_register_store(CFG_WAY_DISABLE, 16'(reference_way_disable), first);
+      default: begin
+      end
+    endcase
+    push_store(UNCACHED_BASE + 32'hC00, 2'd3, 64'h0C0C_0000_0000_0C0C + 64'(kind), 1, second);
+    wait_accept(second);
+    if (kind != 0 && captured_accept[second] - captured_accept[first] != 1) begin
+      fail($sformatf("uncached store accepted %0d edges behind window store kind %0d",
+                     captured_accept[second] - captured_accept[first], kind));
+    end
+    waited = 0;
+    while (axi_awvalid !== 1'b1 && waited < 100) begin
+      @(negedge clk);
+      waited++;
+    end
+    delay = int'(cycle - captured_accept[second]);
+    wait_quiet(8);
+  endtask
+
+  // A window load behind nothing (0), a counter write (1) or a 1-byte counter
+  // store (2): edges from its acceptance to its answer
+  task automatic load_behind(int kind, output int latency);
+    int label;
+    wait_quiet(8);
+    label = new_label();
+    case (kind)
+      1: push_register_store(CFG_CNT_CORRECTABLE, 16'h0102);
+      2: push_partial_store(CFG_CNT_CORRECTABLE, 2'd0, 0, PARTIAL_DATA);
+      default: begin
+      end
+    endcase
+    push_load(window_address(CFG_CNT_CORRECTABLE), 2'd2, 1, label);
+    wait_label(label);
+    latency = int'(captured_answer[label] - captured_accept[label]);
+    wait_quiet(8);
+  endtask
+
+  task automatic measure_window_timing();
+    int label;
+    int delay [5];
+    int latency [3];
+
+    // INJECT with the buffer empty
+    wait_quiet(8);
+    label             = new_label();
+    pair_error_seen   = 0;
+    pair_error_cycles = 0;
+    push_register_store(CFG_INJECT, 16'h0012, label);
+    wait_accept(label);
+    wait_cycles(24);
+    set_counter(3, reference_counters[3] + 1);
+    if (!pair_error_seen || pair_error_first - captured_accept[label] != INJECT_LATENCY ||
+        pair_error_cycles != 1) begin
+      fail($sformatf("INJECT showed on fcu_err after %0d edges for %0d cycles, expected %0d and 1",
+                     pair_error_first - captured_accept[label], pair_error_cycles,
+                     INJECT_LATENCY));
+    end
+    $display("window timing: INJECT accepted at edge 0 shows fcu_err %b at edge %0d",
+             pair_error_code, pair_error_first - captured_accept[label]);
+    check_window("an INJECT");
+
+    // stores behind window stores
+    for (int kind = 0; kind < 5; kind++) begin
+      store_behind(kind, delay[kind]);
+    end
+    set_counter(0, 16'h0101);
+    set_counter(3, reference_counters[3] + 1);
+    $display("window timing: uncached store to AWVALID %0d edges alone, %0d behind a counter write, %0d behind a 1-byte store, %0d behind an INJECT, %0d behind a WAY_DISABLE store",
+             delay[0], delay[1], delay[2], delay[3], delay[4]);
+    if (delay[1] != delay[0] + HOLD_OFF_CYCLES || delay[3] != delay[0] + HOLD_OFF_CYCLES) begin
+      fail($sformatf("a store behind a 32-bit window store waited %0d and %0d edges, expected %0d",
+                     delay[1], delay[3], delay[0] + HOLD_OFF_CYCLES));
+    end
+    if (delay[2] != delay[0]) begin
+      fail($sformatf("a store behind a 1-byte window store waited %0d edges, expected %0d",
+                     delay[2], delay[0]));
+    end
+    check_window("stores behind window stores");
+
+    // window loads behind window stores
+    for (int kind = 0; kind < 3; kind++) begin
+      load_behind(kind, latency[kind]);
+      if (kind == 1) begin
+        set_counter(0, 16'h0102);
+      end
+    end
+    $display("window timing: window load answered after %0d edges alone, %0d behind a counter write, %0d behind a 1-byte store",
+             latency[0], latency[1], latency[2]);
+    check_window("loads behind window stores");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Stores of other sizes than four bytes
+  // --------------------------------------------------------------------------
+  task automatic window_sizes_alone();
+    logic [1:0] size;
+    logic [5:0] index;
+
+    preset_window(4'h5);
+    pair_error_seen = 0;
+    foreach (WINDOW_REGISTERS[position]) begin
+      index = WINDOW_REGISTERS[position];
+      foreach (PARTIAL_SIZES[choice]) begin
+        size = PARTIAL_SIZES[choice];
+        for (int offset = 0; offset < (size == 2'd3 ? 1 : 4); offset += (size == 2'd1 ? 2 : 1)) begin
+          push_partial_store(index, size, offset, PARTIAL_DATA, 1'(offset % 2));
+          wait_quiet(8);
+          check_window($sformatf("a %0d-byte store at byte %0d of register %02h", 1 << size,
+                                 offset, index));
+        end
+      end
+    end
+    if (pair_error_seen) begin
+      fail("stores of 1, 2 or 8 bytes to the window showed the error code");
+    end
+  endtask
+
+  task automatic window_sizes_in_traffic();
+    traffic_t traffic;
+    traffic.tag_base         = WINDOW_TAG;
+    traffic.tags             = 8;
+    traffic.hot_tags         = 0;
+    traffic.hot_percent      = 0;
+    traffic.set_base         = 8;
+    traffic.sets             = 4;
+    traffic.store_percent    = 40;
+    traffic.uncached_percent = 10;
+    traffic.window_percent   = 30;
+    traffic.idle_percent     = 10;
+    traffic.max_idle         = 3;
+    pair_error_seen = 0;
+    push_random(500, traffic);
+    wait_quiet(16, 60000);
+    check_window("window stores among traffic");
+    if (pair_error_seen) begin
+      fail("window stores among traffic showed the error code");
+    end
+  endtask
+
+  // A 1-byte WAY_DISABLE store, nine stores and a window load, once with AW
+  // held so that the buffer fills
+  task automatic window_store_queue();
+    int label;
+    for (int pass = 0; pass < 2; pass++) begin
+      label   = new_label();
+      hold_aw = 1'(pass);
+      push_partial_store(CFG_WAY_DISABLE, 2'd0, 0, PARTIAL_DATA);
+      for (int store = 0; store < 9; store++) begin
+        case (store % 3)
+          0: push_store(cache_address(WINDOW_TAG, 20, store), 2'd3, {$urandom(), $urandom()});
+          1: push_store(UNCACHED_BASE + 32'h900 + 32'(8 * store), 2'd3, {$urandom(), $urandom()}, 1);
+          default: push_register_store(counter_index(store % 4), 16'h0A00 + 16'(store));
+        endcase
+      end
+      push_load(window_address(CFG_WAY_DISABLE), 2'd2, 1, label);
+      if (pass == 1) begin
+        wait_cycles(40);
+        hold_aw = 0;
+      end
+      wait_label(label, 2000);
+      wait_quiet();
+      check_window("a 1-byte WAY_DISABLE store, nine stores and a window load");
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Window store order
+  // --------------------------------------------------------------------------
+  task automatic inject_then_write();
+    int          first;
+    int          second;
+    int          spacing;
+    bit          spaced [7];
+    logic [15:0] value;
+
+    for (int distance = 1; distance <= 6; distance++) begin
+      wait_quiet(8);
+      value             = 16'h0C00 + 16'(distance);
+      first             = new_label();
+      second            = new_label();
+      pair_error_seen   = 0;
+      pair_error_cycles = 0;
+      push_register_store(CFG_INJECT, 16'h0010 | 16'(distance), first);
+      if (distance > 1) begin
+        push_idle(distance - 1);
+      end
+      push_register_store(CFG_CNT_MISMATCH, value, second);
+      wait_accept(second);
+      wait_quiet(8);
+      wait_cycles(16);
+      spacing = int'(captured_accept[second] - captured_accept[first]);
+      if (spacing >= 1 && spacing <= 6) begin
+        spaced[spacing] = 1;
+      end
+      if (!pair_error_seen || pair_error_first - captured_accept[first] != INJECT_LATENCY) begin
+        fail($sformatf("INJECT with a write %0d edges behind showed after %0d edges", spacing,
+                       pair_error_first - captured_accept[first]));
+      end
+      check_window($sformatf("an INJECT and a write of CNT_MISMATCH %0d edges apart", spacing));
+    end
+    for (int distance = 1; distance <= 6; distance++) begin
+      if (!spaced[distance]) begin
+        fail($sformatf("no INJECT and CNT_MISMATCH write %0d edges apart", distance));
+      end
+    end
+
+    // a write ahead of an injection keeps the count
+    wait_quiet(8);
+    push_register_store(CFG_CNT_MISMATCH, 16'h0D00);
+    push_register_store(CFG_INJECT, 16'h0019);
+    wait_quiet();
+    wait_cycles(16);
+    set_counter(3, 16'h0D01);
+    check_window("a write of CNT_MISMATCH and an INJECT");
+  endtask
+
+  // An uncached store answered with SLVERR, and a preset of CNT_AXI_ERROR
+  // behind it, over the B latency
+  task automatic error_store_then_preset();
+    int          first;
+    int          second;
+    int          expected;
+    logic [31:0] address;
+    logic [15:0] value;
+
+    address = UNCACHED_BASE + 32'hA00;
+    write_response_word[word_of(address)] = AXI_SLVERR;
+    for (int latency = 1; latency <= 8; latency++) begin
+      wait_quiet(8);
+      b_latency_min = latency;
+      b_latency_max = latency;
+      value         = 16'h0E00 + 16'(latency);
+      first         = new_label();
+      second        = new_label();
+      axi_events.delete();
+      record_events = 1;
+      push_store(address, 2'd2, 64'(latency), 1, first);
+      push_register_store(CFG_CNT_AXI_ERROR, value, second);
+      wait_quiet();
+      record_events = 0;
+      expected = count_after(int'(value), captured_accept[second], axi_events);
+      if (expected != int'(value) + 1) begin
+        fail($sformatf("B latency %0d: the SLVERR store counts before the preset %0d edges behind it",
+                       latency, captured_accept[second] - captured_accept[first]));
+      end
+      set_counter(2, expected);
+      check_window($sformatf("an uncached store with SLVERR and a preset, B latency %0d", latency));
+    end
+    write_response_word.delete();
+    default_memory_timing();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Counter load and saturation
+  // --------------------------------------------------------------------------
+  task automatic counter_presets();
+    for (int counter = 0; counter < 4; counter++) begin
+      foreach (PRESETS[position]) begin
+        write_register(counter_index(counter), PRESETS[position]);
+        wait_quiet(8);
+        check_window($sformatf("a write of %04h to %s", PRESETS[position], COUNTER_NAMES[counter]));
+      end
+    end
+  endtask
+
+  task automatic counter_saturation();
+    int serial;
+    serial = 0;
+    for (int counter = 0; counter < 4; counter++) begin
+      foreach (SATURATE_FROM[position]) begin
+        write_register(counter_index(counter), SATURATE_FROM[position]);
+        wait_quiet(8);
+        for (int step = 0; step < 2; step++) begin
+          serial++;
+          cause_event(counter, serial);
+          set_counter(counter, (reference_counters[counter] == 16'hFFFF) ? 'hFFFF :
+                               int'(reference_counters[counter]) + 1);
+          check_window($sformatf("event %0d on %s from %04h", step + 1, COUNTER_NAMES[counter],
+                                 SATURATE_FROM[position]));
+        end
+      end
+    end
+  endtask
+
+  // An R and a B error in one cycle: the R latency is swept until they meet,
+  // and the pair then lands on counts near the top
+  task automatic double_axi_errors();
+    int found;
+    int doubles_before;
+
+    write_response_word[word_of(error_store_address)] = AXI_SLVERR;
+    b_latency_min = 4;
+    b_latency_max = 4;
+    found         = -1;
+    for (int latency = 1; latency <= 12 && found < 0; latency++) begin
+      r_latency_min  = latency;
+      r_latency_max  = latency;
+      doubles_before = double_errors;
+      write_register(CFG_CNT_AXI_ERROR, 16'h0100);
+      wait_quiet(8);
+      record_events = 1;
+      push_store(error_store_address, 2'd3, 64'(latency));
+      push_load(error_load_address, 2'd3, 1);
+      wait_quiet();
+      record_events = 0;
+      set_counter(2, 'h0102);
+      check_window($sformatf("an R and a B error, R latency %0d", latency));
+      if (double_errors > doubles_before) begin
+        found = latency;
+      end
+    end
+    if (found < 0) begin
+      fail("no R latency gave an R and a B error in one cycle");
+    end else begin
+      $display("window: R latency %0d gives an R and a B error in one cycle", found);
+      foreach (DOUBLE_FROM[position]) begin
+        doubles_before = double_errors;
+        write_register(CFG_CNT_AXI_ERROR, DOUBLE_FROM[position]);
+        wait_quiet(8);
+        record_events = 1;
+        push_store(error_store_address, 2'd3, 64'(position));
+        push_load(error_load_address, 2'd3, 1);
+        wait_quiet();
+        record_events = 0;
+        if (double_errors == doubles_before) begin
+          fail($sformatf("R and B errors from %04h came in different cycles", DOUBLE_FROM[position]));
+        end
+        set_counter(2, (int'(DOUBLE_FROM[position]) + 2 > 'hFFFF) ? 'hFFFF :
+                       int'(DOUBLE_FROM[position]) + 2);
+        check_window($sformatf("an R and a B error in one cycle from %04h", DOUBLE_FROM[position]));
+      end
+    end
+    write_response_word.delete();
+    default_memory_timing();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // A counter write and an event in one cycle
+  // --------------------------------------------------------------------------
+  // The event's request and the write are accepted distance edges apart
+  // (the write first when negative).
+  task automatic place_pair(request_t event_request, request_t write_request, int distance,
+                            output longint unsigned event_edge, output longint unsigned write_edge);
+    longint base;
+    base                     = longint'(cycle) + 4;
+    event_request.label      = new_label();
+    write_request.label      = new_label();
+    event_request.not_before = base + (distance < 0 ? longint'(-distance) : 0);
+    write_request.not_before = base + (distance < 0 ? 0 : longint'(distance));
+    if (distance < 0) begin
+      request_queue.push_back(write_request);
+      request_queue.push_back(event_request);
+    end else begin
+      request_queue.push_back(event_request);
+      request_queue.push_back(write_request);
+    end
+    wait_accept(event_request.label);
+    wait_accept(write_request.label);
+    event_edge = captured_accept[event_request.label];
+    write_edge = captured_accept[write_request.label];
+    if (longint'(write_edge) - longint'(event_edge) != longint'(distance)) begin
+      fail($sformatf("write placed %0d edges from the event's request, not %0d",
+                     longint'(write_edge) - longint'(event_edge), distance));
+    end
+  endtask
+
+  // Counters whose events the ports show: the expected value follows from
+  // the recorded events, and one distance must put the write on an event.
+  task automatic sweep_timed(int counter);
+    request_t        event_request;
+    request_t        write_request;
+    longint unsigned event_edge;
+    longint unsigned write_edge;
+    int              expected;
+    int              lost;
+    int              value;
+
+    lost          = 0;
+    r_latency_min = 1;
+    r_latency_max = 1;
+    if (counter == 3) begin
+      lockstep_check     = 0;
+      pair_error_allowed = 1;
+      push_load(event_address);
+      wait_quiet(INSTALL_SETTLE);
+    end
+    for (int distance = SWEEP_FIRST; distance <= SWEEP_LAST; distance++) begin
+      if (distance == 0) begin
+        continue;
+      end
+      event_request = blank_request();
+      if (counter == 2) begin
+        event_request.address  = error_load_address;
+        event_request.uncached = 1;
+      end else begin
+        event_request.address         = event_address;
+        event_request.diverge         = 1;
+        event_request.checker_address = event_address;
+        event_request.checker_id_flip = 3'd2;
+      end
+      value         = 'h0500 + 16 * counter + distance - SWEEP_FIRST;
+      write_request = window_store(counter_index(counter), 16'(value));
+      wait_quiet(8);
+      axi_events.delete();
+      mismatch_events.delete();
+      record_events = 1;
+      place_pair(event_request, write_request, distance, event_edge, write_edge);
+      wait_quiet();
+      wait_cycles(8);
+      record_events = 0;
+      expected = count_after(value, write_edge, counter == 2 ? axi_events : mismatch_events);
+      if (lands_on_event(write_edge, counter == 2 ? axi_events : mismatch_events)) begin
+        lost++;
+        $display("window: %s takes the event at edge %0d after its request, and a write accepted at edge %0d lands on it",
+                 COUNTER_NAMES[counter], write_edge + WRITE_EDGES - event_edge, distance);
+      end
+      set_counter(counter, expected);
+      check_window($sformatf("a write of %s %0d edges from an event", COUNTER_NAMES[counter],
+                             distance));
+    end
+    if (lost != 1) begin
+      fail($sformatf("%s: %0d distances put the write on the event, expected 1",
+                     COUNTER_NAMES[counter], lost));
+    end
+    lockstep_check     = 1;
+    pair_error_allowed = 0;
+    default_memory_timing();
+  endtask
+
+  // Array error events do not show at the ports. A hitting load's event
+  // comes in the cycle in which a write accepted one edge behind the load
+  // lands, so earlier writes take the event and later ones lose it.
+  task automatic sweep_array(int counter);
+    request_t        event_request;
+    request_t        write_request;
+    longint unsigned event_edge;
+    longint unsigned write_edge;
+    int              value;
+    int              now;
+    int              added [$];
+    string           pattern;
+
+    for (int distance = SWEEP_FIRST; distance <= SWEEP_LAST; distance++) begin
+      if (distance == 0) begin
+        continue;
+      end
+      push_load(event_address);
+      wait_quiet(INSTALL_SETTLE);
+      flip_data_all_ways(event_address, (counter == 0 ? 64'h1 : 64'h3) << (distance + 8));
+      event_request         = blank_request();
+      event_request.address = event_address;
+      value                 = 'h0700 + 16 * counter + distance - SWEEP_FIRST;
+      write_request         = window_store(counter_index(counter), 16'(value));
+      place_pair(event_request, write_request, distance, event_edge, write_edge);
+      wait_quiet(INSTALL_SETTLE);
+      counters_exact = 0;
+      read_register(counter_index(counter), now);
+      counters_exact = 1;
+      set_counter(counter, now);
+      added.push_back(now - value);
+      pattern = {pattern, $sformatf(" %0d", now - value)};
+    end
+    $display("window: %s write from %0d to %0d edges after the event's request adds%s",
+             COUNTER_NAMES[counter], SWEEP_FIRST, SWEEP_LAST, pattern);
+    foreach (added[position]) begin
+      if ((added[position] != 0 && added[position] != 1) ||
+          (position > 0 && added[position] > added[position - 1])) begin
+        fail($sformatf("%s: a write and an event in a sweep added%s", COUNTER_NAMES[counter],
+                       pattern));
+        break;
+      end
+    end
+    if (added[-SWEEP_FIRST - 1] != 1 || added[-SWEEP_FIRST] != 0) begin
+      fail($sformatf("%s: a write one edge ahead of the load should take its event, one edge behind lose it (added%s)",
+                     COUNTER_NAMES[counter], pattern));
+    end
+    check_window($sformatf("the sweep of %s", COUNTER_NAMES[counter]));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Reset among window stores
+  // --------------------------------------------------------------------------
+  task automatic window_reset();
+    int first;
+    int second;
+    foreach (RESET_POINTS[round]) begin
+      preset_window(4'h0);
+      first = new_label();
+      push_register_store(CFG_INJECT, 16'h0017, first);
+      push_register_store(CFG_CNT_MISMATCH, 16'h0F00);
+      push_register_store(CFG_CNT_CORRECTABLE, 16'h0F01);
+      push_register_store(CFG_WAY_DISABLE, 16'h000C);
+      push_store(UNCACHED_BASE + 32'hD00, 2'd3, 64'h0D0D_0D0D_0000_0000 + 64'(round), 1);
+      push_register_store(CFG_CNT_AXI_ERROR, 16'h0F02);
+      push_partial_store(CFG_CNT_UNCORRECTABLE, 2'd1, 0, PARTIAL_DATA);
+      push_register_store(CFG_CNT_UNCORRECTABLE, 16'h0F03);
+      wait_accept(first);
+      wait_cycles(RESET_POINTS[round]);
+      reset_all(4 + round);
+      check_window($sformatf("a reset %0d cycles into window stores", RESET_POINTS[round]));
+
+      // the window works as after power-up
+      first             = new_label();
+      second            = new_label();
+      pair_error_seen   = 0;
+      push_register_store(CFG_INJECT, 16'h0014, first);
+      push_register_store(CFG_CNT_MISMATCH, 16'h0042, second);
+      wait_accept(second);
+      wait_quiet(8);
+      wait_cycles(16);
+      if (!pair_error_seen || pair_error_first - captured_accept[first] != INJECT_LATENCY) begin
+        fail("INJECT after a reset among window stores did not show on time");
+      end
+      check_window("an INJECT and a write after the reset");
+      push_load(event_address);
+      wait_quiet(INSTALL_SETTLE);
+    end
+  endtask
+
+  task automatic test_window();
+    reset_all();
+    counters_exact      = 1;
+    event_address       = cache_address(WINDOW_TAG, 1, 2);
+    error_load_address  = UNCACHED_BASE + 32'hB40;
+    error_store_address = cache_address(WINDOW_TAG + 1, 30, 0);
+    read_error_line[line_of(error_load_address)] = 1;
+    push_load(event_address);
+    wait_quiet(INSTALL_SETTLE);
+    check_window("reset");
+
+    measure_window_timing();
+    window_sizes_alone();
+    window_sizes_in_traffic();
+    window_store_queue();
+    inject_then_write();
+    error_store_then_preset();
+    counter_presets();
+    counter_saturation();
+    double_axi_errors();
+    for (int counter = 0; counter < 4; counter++) begin
+      if (counter >= 2) begin
+        sweep_timed(counter);
+      end else begin
+        sweep_array(counter);
+      end
+    end
+    window_reset();
+    read_error_line.delete();
+  endtask
+
   task automatic finish_run();
     wait_quiet(16, 5000);
     compare_memories();
--- a/tb/l1d_tb_axi_slave.sv
+++ b/tb/l1d_tb_axi_slave.sv
@@ -244,9 +244,13 @@
         word    = word_of(address.address);
         slave_memory[word] = merge_bytes(slave_read(word), data.data, data.strobe);
         match_write(address.address, address.size, data.strobe, data.data);
-        response.response    = write_error_word.exists(word) ? AXI_DECERR : AXI_OKAY;
+        if (write_response_word.exists(word)) begin
+          response.response = write_response_word[word];
+        end else begin
+          response.response = write_error_word.exists(word) ? AXI_DECERR : AXI_OKAY;
+        end
         response.ready_cycle = cycle + longint'(random_latency(b_latency_min, b_latency_max)) - 1;
-        if (response.response != AXI_OKAY) begin
+        if (response.response[1]) begin
           stat_write_errors++;
         end
         write_responses.push_back(response);
--- a/tb/l1d_tb_pkg.sv
+++ b/tb/l1d_tb_pkg.sv
@@ -112,9 +112,15 @@
   longint unsigned inject_accept_cycle   = 0;
   bit              inject_seen           = 0;
 
+  // Counter values as the window stores set them. Loads compare them only
+  // while counters_exact is set, in runs where no event can occur.
+  logic [15:0]     reference_counters [4] = '{default: '0};
+  bit              counters_exact         = 0;
+
   longint unsigned captured_data   [int];
   longint unsigned captured_accept [int];
   bit              captured_error  [int];
+  longint unsigned captured_answer [int];
 
   // AXI slave settings
   int ar_ready_percent     = 100;
@@ -135,8 +141,9 @@
   bit read_error_word  [logic [28:0]];
   bit write_error_word [logic [28:0]];
 
-  // RRESP of one word, ahead of the error maps above; bit 1 marks an error
-  logic [1:0] read_response_word [logic [28:0]];
+  // RRESP or BRESP of one word, ahead of the error maps above; bit 1 marks an error
+  logic [1:0] read_response_word  [logic [28:0]];
+  logic [1:0] write_response_word [logic [28:0]];
 
   // Statistics
   longint unsigned stat_loads          = 0;
@@ -267,6 +274,10 @@
     return AXI_OKAY;
   endfunction
 
+  function automatic bit is_counter(logic [5:0] index);
+    return index >= CFG_CNT_CORRECTABLE && index <= CFG_CNT_MISMATCH;
+  endfunction
+
   function automatic access_class_t class_of(logic [31:0] address, bit uncached);
     if (is_window(address)) begin
       return CLASS_WINDOW;
@@ -288,7 +299,11 @@
     stat_stores++;
     next_serial++;
 
+    // Window stores of another size than four bytes write nothing
     if (kind == CLASS_WINDOW) begin
+      if (request.size != 2'd2) begin
+        return;
+      end
       index = request.address[7:2];
       value = request.data[32*request.address[2] +: 16];
       if (index == CFG_WAY_DISABLE) begin
@@ -298,6 +313,9 @@
         inject_accept_cycle = cycle;
         inject_seen         = 1;
       end
+      if (is_counter(index)) begin
+        reference_counters[index - CFG_CNT_CORRECTABLE] = value;
+      end
       return;
     end
 
@@ -331,7 +349,11 @@
         expected = 64'(reference_way_disable) << (32 * address[2]);
       end
       CFG_CNT_CORRECTABLE, CFG_CNT_UNCORRECTABLE, CFG_CNT_AXI_ERROR, CFG_CNT_MISMATCH: begin
-        compare_mask = ~field;
+        if (counters_exact) begin
+          expected = 64'(reference_counters[index - CFG_CNT_CORRECTABLE]) << (32 * address[2]);
+        end else begin
+          compare_mask = ~field;
+        end
       end
       default: begin
         expected = '0;
@@ -430,7 +452,8 @@
 
     if (entry.label >= 0) begin
       captured_data[entry.label]  = data;
-      captured_error[entry.label] = error;
+      captured_error[entry.label]  = error;
+      captured_answer[entry.label] = cycle;
     end
     loads[id].busy     = 0;
     loads[id].accepted = 0;
@@ -690,6 +713,7 @@
     end
     reference_memory      = slave_memory;
     reference_way_disable = '0;
+    reference_counters    = '{default: '0};
   endfunction
 
 endpackage
