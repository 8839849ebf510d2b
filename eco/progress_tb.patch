--- a/tb/l1d_tb_axi_slave.sv
+++ b/tb/l1d_tb_axi_slave.sv
@@ -128,6 +128,7 @@
 
       if (arvalid && arready) begin
         burst_t burst;
+        int     latency;
         check_read_request(arid, araddr, arlen, arsize, arburst);
         foreach (bursts[other]) begin
           if (bursts[other].id == arid) begin
@@ -146,7 +147,11 @@
         burst.address     = araddr;
         burst.beats       = int'(arlen) + 1;
         burst.sent        = 0;
-        burst.ready_cycle = cycle + longint'(random_latency(r_latency_min, r_latency_max)) - 1;
+        latency = random_latency(r_latency_min, r_latency_max);
+        if (read_latency_word.exists(word_of(araddr))) begin
+          latency = read_latency_word[word_of(araddr)];
+        end
+        burst.ready_cycle = cycle + longint'(latency) - 1;
         burst.data        = '0;
         burst.response    = '0;
         for (int beat = 0; beat < burst.beats && beat < 8; beat++) begin
--- a/tb/l1d_tb_directed.sv
+++ b/tb/l1d_tb_directed.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// l1d_tb_directed.sv : directed reset, store burst and counter order runs
+// l1d_tb_directed.sv : directed reset, store, counter order and progress runs
 // ============================================================================
 
 module l1d_tb_directed;
@@ -322,11 +322,22 @@
   longint unsigned chk_answers [$];
   logic [67:0]     chk_answer_payloads [$];
 
+  // rst_n as the checker copy sees it, two cycles late
+  logic [1:0] rst_n_lag = 2'b11;
+
   always @(posedge clk) begin
-    if (!rst_n) begin
-      reads_open     = 0;
-      writes_open    = 0;
+    rst_n_lag <= {rst_n_lag[0], rst_n};
+  end
+
+  always @(posedge clk) begin
+    // A load that the checker copy accepts in its last cycles before its own
+    // reset is dropped by that reset, as the master copy's is by its own.
+    if (!rst_n || !rst_n_lag[1]) begin
       chk_loads_open = 0;
+    end
+    if (!rst_n) begin
+      reads_open  = 0;
+      writes_open = 0;
     end else begin
       if (axi_arvalid && axi_arready) begin
         reads_open++;
@@ -704,10 +715,12 @@
 
     // checker copy: its entry shows as chk_req_ready falling when it was high
     checker_entry = master_entry + CHECKER_DELAY;
+    // Traffic can hold chk_req_ready low before the entry, so the search
+    // starts at the edge before it.
     if (at(checker_entry - 1).chk_req_ready === 1'b1) begin
       longint seen;
       seen = -9999;
-      for (longint index = first_edge; index <= checker_entry + 4; index++) begin
+      for (longint index = checker_entry - 1; index <= checker_entry + 4; index++) begin
         if (seen == -9999 && at(index).chk_req_ready !== 1'b1) begin
           seen = index;
         end
@@ -1306,6 +1319,817 @@
     write_response_word.delete();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Progress runs: read log and load streams
+  // --------------------------------------------------------------------------
+  typedef struct {
+    longint unsigned edge_number;
+    logic [1:0]      id;
+    logic [31:0]     address;
+  } read_request_t;
+
+  typedef enum {
+    STREAM_MISS,
+    STREAM_PAIR,
+    STREAM_CACHEABLE,
+    STREAM_UNCACHED,
+    STREAM_WINDOW
+  } stream_t;
+
+  localparam logic [31:0] STREAM_IO      = UNCACHED_BASE + 32'h1_0000;
+  localparam int          PAIR_FIRST_SET = 8;
+
+  read_request_t   read_requests [$];
+  longint unsigned fill_ends [$];
+  int              stream_labels [$];
+  bit              stream_lines [logic [25:0]];
+  bit              stream_addresses [logic [31:0]];
+  int              stream_serial = 0;
+
+  always @(posedge clk) begin
+    if (rst_n && axi_arvalid && axi_arready) begin
+      read_requests.push_back('{edge_number: cycle, id: axi_arid, address: axi_araddr});
+    end
+    if (rst_n && axi_rvalid && axi_rready && axi_rlast && int'(axi_rid) < NUM_FILL_BUFFERS) begin
+      fill_ends.push_back(cycle);
+    end
+  end
+
+  function automatic void clear_progress_log();
+    read_requests.delete();
+    fill_ends.delete();
+    stream_labels.delete();
+    stream_lines.delete();
+    stream_addresses.delete();
+    read_latency_word.delete();
+  endfunction
+
+  function automatic void push_load_on(logic [31:0] address, int id, int label, bit uncached = 0,
+                                       logic [1:0] size = 2'd3);
+    request_t request;
+    request           = blank_request();
+    request.address   = address;
+    request.size      = size;
+    request.uncached  = uncached;
+    request.label     = label;
+    request.forced_id = id;
+    request_queue.push_back(request);
+  endfunction
+
+  // A new address of the kind on every call. Miss lines walk the sets, pair
+  // lines keep clear of the sets below PAIR_FIRST_SET.
+  function automatic void next_address(stream_t kind, int tag, output logic [31:0] address,
+                                       output bit uncached, output logic [1:0] size);
+    int serial;
+    serial = stream_serial;
+    stream_serial++;
+    uncached = 0;
+    size     = 2'd3;
+    case (kind)
+      STREAM_MISS: begin
+        address = cache_address(tag + serial / SETS, serial % SETS, 0);
+      end
+      STREAM_PAIR: begin
+        address = cache_address(tag + serial / (SETS - PAIR_FIRST_SET),
+                                PAIR_FIRST_SET + serial % (SETS - PAIR_FIRST_SET), 1);
+      end
+      STREAM_CACHEABLE: begin
+        address = cache_address(tag + serial / (SETS * 8), (serial / 8) % SETS, serial % 8);
+      end
+      STREAM_UNCACHED: begin
+        uncached = 1;
+        address  = STREAM_IO + 32'(8 * (serial % 4096));
+      end
+      default: begin
+        uncached = 1;
+        size     = 2'd2;
+        case (serial % 5)
+          0:       address = window_address(CFG_WAY_DISABLE);
+          1:       address = window_address(CFG_CNT_CORRECTABLE);
+          2:       address = window_address(CFG_CNT_UNCORRECTABLE);
+          3:       address = window_address(CFG_CNT_AXI_ERROR);
+          default: address = window_address(CFG_CNT_MISMATCH);
+        endcase
+        address = address | 32'((serial / 5) % 2 * 4);
+      end
+    endcase
+  endfunction
+
+  // Whenever the queue is empty the core is offered the next load, so one
+  // waits at the port whenever the core has a free id. A pair stream offers
+  // two loads of one line at a time.
+  task automatic run_stream(stream_t kind, int tag, int cycles);
+    logic [31:0] address;
+    bit          uncached;
+    logic [1:0]  size;
+    int          label;
+    for (int step = 0; step < cycles; step++) begin
+      @(negedge clk);
+      if (request_queue.size() == 0) begin
+        next_address(kind, tag, address, uncached, size);
+        for (int copy = 0; copy < (kind == STREAM_PAIR ? 2 : 1); copy++) begin
+          label = new_label();
+          if (copy == 1) begin
+            address[5:3] = address[5:3] + 3'd4;
+          end
+          push_load(address, size, uncached, label);
+          stream_labels.push_back(label);
+          stream_lines[line_of(address)] = 1;
+          stream_addresses[address]      = 1;
+        end
+      end
+    end
+  endtask
+
+  function automatic longint first_read(bit fill, logic [31:0] address);
+    foreach (read_requests[index]) begin
+      if (fill && int'(read_requests[index].id) < NUM_FILL_BUFFERS &&
+          line_of(read_requests[index].address) == line_of(address)) begin
+        return longint'(read_requests[index].edge_number);
+      end
+      if (!fill && read_requests[index].id == AXI_UNCACHED_ID && read_requests[index].address == address) begin
+        return longint'(read_requests[index].edge_number);
+      end
+    end
+    return -1;
+  endfunction
+
+  // Stream reads that went out before the edge, or all of them without one
+  function automatic int stream_reads_before(bit fill, longint edge_number);
+    int count;
+    count = 0;
+    foreach (read_requests[index]) begin
+      if (edge_number >= 0 && longint'(read_requests[index].edge_number) >= edge_number) begin
+        break;
+      end
+      if (fill && int'(read_requests[index].id) < NUM_FILL_BUFFERS &&
+          stream_lines.exists(line_of(read_requests[index].address))) begin
+        count++;
+      end
+      if (!fill && read_requests[index].id == AXI_UNCACHED_ID &&
+          stream_addresses.exists(read_requests[index].address)) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Stream loads answered before the label, or all answered ones without an answer
+  function automatic int stream_answers_before(int label);
+    int count;
+    count = 0;
+    foreach (stream_labels[index]) begin
+      if (captured_answer.exists(stream_labels[index]) &&
+          (!captured_answer.exists(label) || captured_answer[stream_labels[index]] < captured_answer[label])) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic longint answer_latency(int label);
+    if (!captured_answer.exists(label) || !captured_accept.exists(label)) begin
+      return -1;
+    end
+    return longint'(captured_answer[label]) - longint'(captured_accept[label]);
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Test: parked_miss
+  // --------------------------------------------------------------------------
+  // Three misses hold every fill buffer, a fourth (X) parks, and a stream of
+  // misses to new lines follows it. X must take the first free buffer.
+  localparam int PARKED_TAG     = 'h7100;
+  localparam int PARKED_HOLD    = 60;
+  localparam int PARKED_LATENCY = 20;
+  localparam int PARKED_STREAM  = 1000;
+
+  task automatic parked_case(string run, int parked_id, int tag);
+    int          parked;
+    logic [31:0] parked_address;
+    longint      stream_stop;
+    longint      accept_edge;
+    longint      ar_edge;
+    longint      latency;
+    int          younger;
+    int          first_id;
+    bit          answered;
+
+    wait_quiet(8);
+    clear_progress_log();
+    r_latency_min = PARKED_LATENCY;
+    r_latency_max = PARKED_LATENCY;
+
+    // every fill buffer busy, then X and the stream
+    first_id = (parked_id == 0) ? 1 : 0;
+    for (int index = 0; index < NUM_FILL_BUFFERS; index++) begin
+      logic [31:0] address;
+      address = cache_address(tag, index, 0);
+      read_latency_word[word_of(address)] = PARKED_HOLD;
+      push_load_on(address, first_id + index, new_label());
+    end
+    parked         = new_label();
+    parked_address = cache_address(tag, NUM_FILL_BUFFERS, 0);
+    push_load_on(parked_address, parked_id, parked);
+
+    run_stream(STREAM_MISS, tag + 1, PARKED_STREAM);
+    stream_stop = longint'(cycle);
+    wait_label(parked, LOAD_TIMEOUT);
+    wait_quiet(8);
+
+    // X's AR against the stream's fills
+    accept_edge = captured_accept.exists(parked) ? longint'(captured_accept[parked]) : -1;
+    ar_edge     = first_read(1, parked_address);
+    younger     = stream_reads_before(1, ar_edge);
+    latency     = answer_latency(parked);
+    answered    = captured_answer.exists(parked);
+    $display("%s: X accepted at edge %0d, its AR at %0d, answered at %0d, stream stopped at %0d, %0d stream fills in all",
+             run, accept_edge, ar_edge, answered ? longint'(captured_answer[parked]) : -1, stream_stop,
+             stream_reads_before(1, -1));
+    $display("FIGURE %s_latency %0d", run, latency);
+    $display("FIGURE %s_younger_fills_first %0d", run, younger);
+
+    item(run, "ar_before_younger_fills", "AR before every fill of a younger load's line",
+         $sformatf("%0d younger fills first, AR %s", younger, ar_edge < 0 ? "never" :
+                   $sformatf("%0d cycles after acceptance", ar_edge - accept_edge)),
+         ar_edge >= 0 && younger == 0);
+    item(run, "answered_during_stream", $sformatf("answer before the stream stops %0d cycles after acceptance",
+         stream_stop - accept_edge), answered ? $sformatf("answer after %0d cycles", latency) : "no answer",
+         answered && longint'(captured_answer[parked]) < stream_stop);
+    read_latency_word.delete();
+  endtask
+
+  task automatic test_parked_miss();
+    counters_exact = 1;
+    power_up();
+    parked_case("parked_miss_id0", 0, PARKED_TAG);
+    parked_case("parked_miss_id7", 7, PARKED_TAG + 'h100);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: side_order
+  // --------------------------------------------------------------------------
+  // Loads ahead keep the one-at-a-time path busy, then load Y waits on id 7,
+  // the only id that the stream behind it never takes.
+  localparam int SIDE_TAG    = 'h7400;
+  localparam int SIDE_HOLD   = 40;
+  localparam int SIDE_STREAM = 600;
+  localparam int WAITING_ID  = 7;
+
+  task automatic set_way_disable(logic [3:0] value);
+    int label;
+    wait_quiet(8);
+    push_store(window_address(CFG_WAY_DISABLE), 2'd2, 64'(value), 1);
+    label = new_label();
+    push_load(window_address(CFG_WAY_DISABLE), 2'd2, 1, label);
+    wait_label(label);
+    if (!captured_data.exists(label) || captured_data[label][3:0] != value) begin
+      fail($sformatf("WAY_DISABLE does not read back %h", value));
+    end
+    wait_quiet(8);
+  endtask
+
+  task automatic side_case(string run, stream_t ahead_kind, int ahead_count, stream_t waiting_kind,
+                           stream_t stream_kind, int latency, int tag);
+    logic [31:0] address;
+    logic [31:0] waiting_address;
+    bit          uncached;
+    logic [1:0]  size;
+    int          waiting;
+    longint      stream_stop;
+    longint      accept_edge;
+    longint      read_edge;
+    longint      answer_wait;
+    int          answers_first;
+    int          reads_first;
+    bit          answered;
+
+    wait_quiet(8);
+    clear_progress_log();
+    r_latency_min = latency;
+    r_latency_max = latency;
+
+    // loads ahead, Y, then the stream
+    for (int index = 0; index < ahead_count; index++) begin
+      next_address(ahead_kind, tag, address, uncached, size);
+      read_latency_word[word_of(address)] = SIDE_HOLD;
+      push_load(address, size, uncached, new_label());
+    end
+    waiting = new_label();
+    next_address(waiting_kind, tag, waiting_address, uncached, size);
+    push_load_on(waiting_address, WAITING_ID, waiting, uncached, size);
+
+    run_stream(stream_kind, tag, SIDE_STREAM);
+    stream_stop = longint'(cycle);
+    wait_label(waiting, LOAD_TIMEOUT);
+    wait_quiet(8);
+
+    // Y's answer, and its AR where both read on AXI
+    accept_edge   = captured_accept.exists(waiting) ? longint'(captured_accept[waiting]) : -1;
+    answered      = captured_answer.exists(waiting);
+    answer_wait   = answer_latency(waiting);
+    answers_first = stream_answers_before(waiting);
+    $display("%s: Y accepted at edge %0d, answered at %0d, stream stopped at %0d, %0d stream loads",
+             run, accept_edge, answered ? longint'(captured_answer[waiting]) : -1, stream_stop,
+             stream_labels.size());
+    $display("FIGURE %s_latency %0d", run, answer_wait);
+    $display("FIGURE %s_younger_answers_first %0d", run, answers_first);
+    item(run, "answer_before_younger", "answer before every younger load's",
+         answered ? $sformatf("%0d younger answers first, answer after %0d cycles", answers_first, answer_wait) :
+                    "no answer", answered && answers_first == 0);
+
+    if (waiting_kind != STREAM_WINDOW && stream_kind != STREAM_WINDOW) begin
+      read_edge   = first_read(0, waiting_address);
+      reads_first = stream_reads_before(0, read_edge);
+      $display("FIGURE %s_younger_reads_first %0d", run, reads_first);
+      item(run, "read_before_younger", "AR before every younger load's",
+           $sformatf("%0d younger reads first, AR %s", reads_first, read_edge < 0 ? "never" :
+                     $sformatf("%0d cycles after acceptance", read_edge - accept_edge)),
+           read_edge >= 0 && reads_first == 0);
+    end
+    read_latency_word.delete();
+  endtask
+
+  task automatic test_side_order();
+    counters_exact = 1;
+    power_up();
+    side_case("side_order_uncached_behind_window", STREAM_WINDOW, 2, STREAM_UNCACHED, STREAM_WINDOW, 8,
+              SIDE_TAG);
+    side_case("side_order_window_behind_uncached", STREAM_UNCACHED, 2, STREAM_WINDOW, STREAM_UNCACHED, 8,
+              SIDE_TAG);
+    set_way_disable(4'hF);
+    side_case("side_order_cached", STREAM_CACHEABLE, 3, STREAM_CACHEABLE, STREAM_CACHEABLE, 10, SIDE_TAG);
+    side_case("side_order_uncached_behind_cached", STREAM_CACHEABLE, 3, STREAM_UNCACHED, STREAM_CACHEABLE, 10,
+              SIDE_TAG);
+    set_way_disable(4'h0);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: store_behind_fills
+  // --------------------------------------------------------------------------
+  // Pairs of loads to new lines end a fill every 12 to 14 cycles. A store
+  // update waits for at most four other engine operations of up to 20 cycles,
+  // and the limits leave room for the write channel and the B response.
+  localparam int STORE_WAIT_LIMIT  = 120;
+  localparam int BEHIND_LOAD_LIMIT = 120;
+  localparam int STORE_TAG         = 'h7800;
+  localparam int STORE_LATENCY     = 2;
+  localparam int STORE_LEAD        = 300;
+  localparam int STORE_TRAIL       = 1000;
+  localparam int PRESENT_LINES     = 8;
+
+  task automatic store_case(string run, logic [31:0] store_address, logic [63:0] data, int tag);
+    int     store_label;
+    int     load_label;
+    int     write_index;
+    longint accept_edge;
+    longint write_edge;
+    longint store_wait;
+    longint load_wait;
+    int     fills_ended;
+
+    wait_quiet(8);
+    clear_progress_log();
+    address_beats.delete();
+    data_beats.delete();
+    r_latency_min = STORE_LATENCY;
+    r_latency_max = STORE_LATENCY;
+
+    // the store and a load of its word, among the stream
+    run_stream(STREAM_PAIR, tag, STORE_LEAD);
+    store_label = new_label();
+    load_label  = new_label();
+    push_store(store_address, 2'd3, data, 0, store_label);
+    push_load(store_address, 2'd3, 0, load_label);
+    run_stream(STREAM_PAIR, tag, STORE_TRAIL);
+    wait_label(load_label, LOAD_TIMEOUT);
+    wait_quiet(8);
+
+    // AW and W of the store
+    accept_edge = captured_accept.exists(store_label) ? longint'(captured_accept[store_label]) : -1;
+    write_index = -1;
+    foreach (address_beats[index]) begin
+      if (write_index < 0 && address_beats[index].address == store_address) begin
+        write_index = index;
+      end
+    end
+    write_edge = -1;
+    if (write_index >= 0 && write_index < data_beats.size()) begin
+      write_edge = longint'(address_beats[write_index].edge_number);
+      if (longint'(data_beats[write_index].edge_number) > write_edge) begin
+        write_edge = longint'(data_beats[write_index].edge_number);
+      end
+    end
+    store_wait  = write_edge >= 0 ? write_edge - accept_edge : -1;
+    load_wait   = answer_latency(load_label);
+    fills_ended = 0;
+    foreach (fill_ends[index]) begin
+      if (longint'(fill_ends[index]) > accept_edge && (write_edge < 0 || longint'(fill_ends[index]) < write_edge)) begin
+        fills_ended++;
+      end
+    end
+    $display("%s: store accepted at edge %0d, AW and W taken at %0d, load behind answered at %0d, %0d stream loads",
+             run, accept_edge, write_edge, captured_answer.exists(load_label) ?
+             longint'(captured_answer[load_label]) : -1, stream_labels.size());
+    $display("NOTE %s: %0d fills ended between the store's acceptance and its AW and W", run, fills_ended);
+    $display("FIGURE %s_store_wait %0d", run, store_wait);
+    $display("FIGURE %s_load_wait %0d", run, load_wait);
+    item(run, "store_write", $sformatf("AW and W within %0d cycles of acceptance", STORE_WAIT_LIMIT),
+         store_wait < 0 ? "no write" : $sformatf("%0d cycles", store_wait),
+         store_wait >= 0 && store_wait <= STORE_WAIT_LIMIT);
+    item(run, "load_behind_store", $sformatf("answer within %0d cycles of acceptance", BEHIND_LOAD_LIMIT),
+         load_wait < 0 ? "no answer" : $sformatf("%0d cycles", load_wait),
+         load_wait >= 0 && load_wait <= BEHIND_LOAD_LIMIT);
+  endtask
+
+  task automatic test_store_behind_fills();
+    counters_exact = 1;
+    power_up();
+
+    // eight present lines, in sets that the stream leaves alone
+    for (int line = 0; line < PRESENT_LINES; line++) begin
+      push_load(cache_address(STORE_TAG, line, 0));
+    end
+    wait_quiet(16);
+
+    store_case("store_behind_fills_present", cache_address(STORE_TAG, 3, 2), 64'h5A17_0C3E_9B24_D681,
+               STORE_TAG + 1);
+    store_case("store_behind_fills_absent", cache_address(STORE_TAG + 'h80, 5, 6), 64'hC3A5_1E70_46DB_2F98,
+               STORE_TAG + 'h100);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: ar_order
+  // --------------------------------------------------------------------------
+  // With ARREADY low, a fill's AR waits in the channel register, then an
+  // uncached read and two later fills raise theirs. They must go out in the
+  // order raised once ARREADY rises.
+  localparam int AR_TAG     = 'h7C00;
+  localparam int AR_GAP     = 4;
+  localparam int AR_HOLD    = 24;
+  localparam int AR_LATENCY = 10;
+
+  task automatic test_ar_order();
+    request_t    gap;
+    logic [31:0] addresses [4];
+    int          labels [4];
+    longint      edges [4];
+    string       names [4];
+    string       order;
+    string       seen;
+    int          position;
+    bit          taken [4];
+
+    counters_exact = 1;
+    power_up();
+    wait_quiet(8);
+    clear_progress_log();
+    r_latency_min = AR_LATENCY;
+    r_latency_max = AR_LATENCY;
+
+    // One element at a time: a pattern of function calls reads as zero in one simulator.
+    addresses[0] = cache_address(AR_TAG, 1, 0);
+    addresses[1] = STREAM_IO + 32'h800;
+    addresses[2] = cache_address(AR_TAG, 2, 0);
+    addresses[3] = cache_address(AR_TAG, 3, 0);
+    names        = '{"fill A", "uncached U", "fill B", "fill C"};
+    hold_ar   = 1;
+    wait_cycles(2);
+    foreach (labels[index]) begin
+      labels[index] = new_label();
+    end
+    push_load(addresses[0], 2'd3, 0, labels[0]);
+    push_load(addresses[1], 2'd3, 1, labels[1]);
+    gap             = blank_request();
+    gap.idle        = 1;
+    gap.idle_cycles = AR_GAP;
+    request_queue.push_back(gap);
+    push_load(addresses[2], 2'd3, 0, labels[2]);
+    push_load(addresses[3], 2'd3, 0, labels[3]);
+    wait_accept(labels[3]);
+    wait_cycles(AR_HOLD);
+    hold_ar = 0;
+    wait_quiet(8);
+
+    order = "";
+    foreach (addresses[index]) begin
+      edges[index] = first_read(index != 1, addresses[index]);
+      order = {order, $sformatf(" %s at %0d", names[index], edges[index] - longint'(captured_accept[labels[0]]))};
+    end
+    $display("ar_order: edges from the acceptance of A, AR of%s", order);
+
+    // order seen, and the place of U in it
+    seen     = "";
+    position = 0;
+    for (int place = 1; place <= 4; place++) begin
+      int next;
+      next = -1;
+      foreach (edges[index]) begin
+        if (!taken[index] && edges[index] >= 0 && (next < 0 || edges[index] < edges[next])) begin
+          next = index;
+        end
+      end
+      if (next >= 0) begin
+        taken[next] = 1;
+        seen = {seen, place > 1 ? ", " : "", names[next]};
+        if (next == 1) begin
+          position = place;
+        end
+      end
+    end
+    $display("FIGURE ar_order_uncached_place %0d", position);
+    item("ar_order", "ar_in_raised_order", "fill A, uncached U, fill B, fill C", seen,
+         edges[0] >= 0 && edges[1] > edges[0] && edges[2] > edges[1] && edges[3] > edges[2]);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: install_order
+  // --------------------------------------------------------------------------
+  // Three misses take fill buffers 0 to 2. Whenever a stream buffer (0 or 1)
+  // starts its install, the next miss to a new line is offered a set number
+  // of cycles later, so that it takes that buffer as the install frees it and
+  // ends its fill while the other stream buffer installs. A store to buffer
+  // 2's line and a load of the stored word follow buffer 2's fill, and wait
+  // for its install. That install starts behind at most the two that asked
+  // before it, and the limits leave room for the store update, the write
+  // channel and the load's answer.
+  localparam int INSTALL_STORE_LIMIT    = 120;
+  localparam int INSTALL_LOAD_LIMIT     = 120;
+  localparam int INSTALL_TAG            = 'h6800;
+  localparam int INSTALL_LATENCY        = 1;
+  localparam int INSTALL_VICTIM_LATENCY = 12;
+  localparam int INSTALL_TRAIL          = 600;
+  localparam int FILL_TO_INSTALL        = 2;
+  localparam int INSTALL_PERIOD         = 15;
+
+  // A miss offered earlier finds its buffer still busy and parks, and one
+  // offered later ends its fill after the other install, so only these
+  // offsets keep buffer 2's install waiting. Each one is a case of its own.
+  localparam int INSTALL_OFFSETS [3] = '{13, 14, 15};
+
+  bit     install_drive   = 0;
+  int     install_offset  = 0;
+  int     install_tag     = 0;
+  longint install_start   = 0;
+  longint victim_fill_end = -1;
+
+  // Installs do not show at the ports, so their starts are worked out from
+  // the R channel: an install starts FILL_TO_INSTALL edges after the last
+  // beat of its fill, or INSTALL_PERIOD edges (14 cycles and one idle) after
+  // the install before it if that is later. Only the stream lines' installs
+  // are followed, as they run while buffer 2's install is passed over.
+  always @(posedge clk) begin
+    if (rst_n && install_drive && axi_rvalid && axi_rready && axi_rlast) begin
+      logic [31:0] address;
+      address = '1;
+      foreach (read_requests[index]) begin
+        if (read_requests[index].id == axi_rid) begin
+          address = read_requests[index].address;
+        end
+      end
+      if (stream_lines.exists(line_of(address))) begin
+        request_t    request;
+        logic [31:0] next;
+        bit          uncached;
+        logic [1:0]  size;
+        if (longint'(cycle) + FILL_TO_INSTALL > install_start + INSTALL_PERIOD) begin
+          install_start = longint'(cycle) + FILL_TO_INSTALL;
+        end else begin
+          install_start = install_start + INSTALL_PERIOD;
+        end
+        next_address(STREAM_PAIR, install_tag, next, uncached, size);
+        request            = blank_request();
+        request.address    = next;
+        request.label      = new_label();
+        request.not_before = install_start + install_offset;
+        request_queue.push_back(request);
+        stream_labels.push_back(request.label);
+        stream_lines[line_of(next)] = 1;
+      end else if (int'(axi_rid) == NUM_FILL_BUFFERS - 1) begin
+        victim_fill_end = longint'(cycle);
+      end
+    end
+  end
+
+  // Edge of the later of AW and W of the first write to the address
+  function automatic longint first_write_edge(logic [31:0] address);
+    foreach (address_beats[index]) begin
+      if (address_beats[index].address == address) begin
+        if (index >= data_beats.size()) begin
+          return -1;
+        end
+        if (data_beats[index].edge_number > address_beats[index].edge_number) begin
+          return longint'(data_beats[index].edge_number);
+        end
+        return longint'(address_beats[index].edge_number);
+      end
+    end
+    return -1;
+  endfunction
+
+  task automatic install_case(string run, int offset, int tag);
+    logic [31:0] address;
+    logic [31:0] store_address;
+    int          store_label;
+    int          load_label;
+    longint      accept_edge;
+    longint      write_edge;
+    longint      store_wait;
+    longint      load_wait;
+    longint      stream_stop;
+    int          fills_ended;
+
+    wait_quiet(8);
+    clear_progress_log();
+    address_beats.delete();
+    data_beats.delete();
+    r_latency_min = INSTALL_LATENCY;
+    r_latency_max = INSTALL_LATENCY;
+
+    // Buffers 0 to 2, the first two lines start the stream. Buffer 2's
+    // burst is ready only once buffer 1's has begun, so the slave returns the
+    // three in buffer order.
+    install_offset  = offset;
+    install_tag     = tag + 1;
+    install_start   = 0;
+    victim_fill_end = -1;
+    for (int index = 0; index < NUM_FILL_BUFFERS; index++) begin
+      address = cache_address(tag, index + 1, 0);
+      if (index < NUM_FILL_BUFFERS - 1) begin
+        stream_lines[line_of(address)] = 1;
+      end else begin
+        read_latency_word[word_of(address)] = INSTALL_VICTIM_LATENCY;
+      end
+      push_load(address);
+    end
+    store_address = cache_address(tag, NUM_FILL_BUFFERS, 1);
+    install_drive = 1;
+
+    // The store and the load go ahead of the stream's next miss, and only
+    // while that miss is due more than four edges later, so it keeps its time.
+    while (victim_fill_end < 0 ||
+           (request_queue.size() > 0 && request_queue[0].not_before <= longint'(cycle) + 4)) begin
+      @(negedge clk);
+    end
+    store_label = new_label();
+    load_label  = new_label();
+    push_load(store_address, 2'd3, 0, load_label);
+    request_queue.push_front(request_queue.pop_back());
+    push_store(store_address, 2'd3, {16'h1D57, 16'(offset), 32'h0B0E_4C21}, 0, store_label);
+    request_queue.push_front(request_queue.pop_back());
+    wait_accept(load_label);
+    wait_cycles(INSTALL_TRAIL);
+    install_drive = 0;
+    stream_stop   = longint'(cycle);
+    wait_label(load_label, LOAD_TIMEOUT);
+    wait_quiet(8);
+    read_latency_word.delete();
+
+    // AW and W of the store, and the load behind it
+    accept_edge = captured_accept.exists(store_label) ? longint'(captured_accept[store_label]) : -1;
+    write_edge  = first_write_edge(store_address);
+    store_wait  = write_edge >= 0 ? write_edge - accept_edge : -1;
+    load_wait   = answer_latency(load_label);
+    fills_ended = 0;
+    foreach (fill_ends[index]) begin
+      if (longint'(fill_ends[index]) > accept_edge && (write_edge < 0 || longint'(fill_ends[index]) < write_edge)) begin
+        fills_ended++;
+      end
+    end
+    $display("%s: buffer 2's fill ended at edge %0d, store accepted at %0d, AW and W taken at %0d, load behind answered at %0d, stream stopped at %0d, %0d stream loads",
+             run, victim_fill_end, accept_edge, write_edge, captured_answer.exists(load_label) ?
+             longint'(captured_answer[load_label]) : -1, stream_stop, stream_labels.size());
+    $display("NOTE %s: %0d fills ended between the store's acceptance and its AW and W", run, fills_ended);
+    $display("FIGURE %s_store_wait %0d", run, store_wait);
+    $display("FIGURE %s_load_wait %0d", run, load_wait);
+    item(run, "store_write", $sformatf("AW and W within %0d cycles of acceptance", INSTALL_STORE_LIMIT),
+         store_wait < 0 ? "no write" : $sformatf("%0d cycles", store_wait),
+         store_wait >= 0 && store_wait <= INSTALL_STORE_LIMIT);
+    item(run, "load_behind_store", $sformatf("answer within %0d cycles of acceptance", INSTALL_LOAD_LIMIT),
+         load_wait < 0 ? "no answer" : $sformatf("%0d cycles", load_wait),
+         load_wait >= 0 && load_wait <= INSTALL_LOAD_LIMIT);
+  endtask
+
+  task automatic test_install_order();
+    counters_exact = 1;
+    power_up();
+    foreach (INSTALL_OFFSETS[index]) begin
+      install_case($sformatf("install_order_offset%0d", INSTALL_OFFSETS[index]), INSTALL_OFFSETS[index],
+                   INSTALL_TAG + 'h100 * index);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: scrub_order
+  // --------------------------------------------------------------------------
+  // Load X on id 7 finds an uncorrectable word and waits for its own scrub,
+  // which invalidates the line. Behind it a stream of loads of another word,
+  // with a stuck correctable bit, comes at a fixed spacing, so each one asks
+  // for a scrub just as the one before has ended. X must take the first free
+  // scrub and refill its line while the stream runs. X waits behind at most
+  // the scrubs of the seven older loads, its own and its refill.
+  localparam int          SCRUB_LIMIT   = 120;
+  localparam int          SCRUB_TAG     = 'h6C00;
+  localparam int          SCRUB_LATENCY = 10;
+  localparam int          SCRUB_STREAM  = 1000;
+  localparam logic [63:0] SCRUB_ONE     = 64'h1 << 9;
+  localparam logic [63:0] SCRUB_TWO     = (64'h1 << 9) | (64'h1 << 40);
+
+  // A stream load's scrub leaves the engine free ten cycles after the load's
+  // acceptance, and X's replay needs about five more to reach S3, so a stream
+  // load at a spacing of 7 to 10 reaches S3 in between every time. Each
+  // spacing is a case of its own.
+  localparam int SCRUB_SPACINGS [4] = '{7, 8, 9, 10};
+
+  // The same bits stuck in every way, inverted against the word's data
+  function automatic void stick_word(logic [31:0] address, logic [63:0] mask);
+    logic [63:0] word;
+    word = reference_read(word_of(address));
+    for (int way = 0; way < WAYS; way++) begin
+      l1d_fault_pkg::stuck(l1d_fault_pkg::data_id(int'(address[3]), way), int'(address[11:4]), mask, ~word);
+    end
+  endfunction
+
+  task automatic scrub_case(string run, int spacing, int tag);
+    logic [31:0] hot;
+    logic [31:0] waiting_address;
+    int          waiting;
+    int          loads;
+    longint      first_edge;
+    longint      stream_stop;
+    longint      accept_edge;
+    longint      read_edge;
+    longint      latency;
+    bit          answered;
+
+    wait_quiet(8);
+    clear_progress_log();
+    r_latency_min = SCRUB_LATENCY;
+    r_latency_max = SCRUB_LATENCY;
+
+    // both lines present, then the faults
+    hot             = cache_address(tag, 1, 2);
+    waiting_address = cache_address(tag, 2, 5);
+    push_load(hot);
+    push_load(waiting_address);
+    wait_quiet(INSTALL_SETTLE);
+    stick_word(hot, SCRUB_ONE);
+    stick_word(waiting_address, SCRUB_TWO);
+
+    // the stream, with X right behind its first load
+    loads      = SCRUB_STREAM / spacing;
+    first_edge = longint'(cycle) + 8;
+    for (int index = 0; index < loads; index++) begin
+      request_t request;
+      request            = blank_request();
+      request.address    = hot;
+      request.label      = new_label();
+      request.not_before = first_edge + longint'(index * spacing);
+      request_queue.push_back(request);
+      stream_labels.push_back(request.label);
+      if (index == 0) begin
+        waiting = new_label();
+        push_load_on(waiting_address, WAITING_ID, waiting);
+      end
+    end
+    wait_accept(stream_labels[loads - 1], SCRUB_STREAM + 100);
+    stream_stop = longint'(cycle);
+    wait_label(waiting, LOAD_TIMEOUT);
+    wait_quiet(8);
+    l1d_fault_pkg::clear_all();
+
+    // X's refill and answer against the stream
+    accept_edge = captured_accept.exists(waiting) ? longint'(captured_accept[waiting]) : -1;
+    read_edge   = -1;
+    foreach (read_requests[index]) begin
+      if (read_edge < 0 && int'(read_requests[index].id) < NUM_FILL_BUFFERS &&
+          line_of(read_requests[index].address) == line_of(waiting_address) &&
+          longint'(read_requests[index].edge_number) > accept_edge) begin
+        read_edge = longint'(read_requests[index].edge_number);
+      end
+    end
+    latency     = answer_latency(waiting);
+    answered    = captured_answer.exists(waiting);
+    $display("%s: X accepted at edge %0d, its refill's AR at %0d, answered at %0d, stream stopped at %0d, %0d stream loads, %0d answered first",
+             run, accept_edge, read_edge, answered ? longint'(captured_answer[waiting]) : -1, stream_stop,
+             loads, stream_answers_before(waiting));
+    $display("FIGURE %s_latency %0d", run, latency);
+    item(run, "answer", $sformatf("answer within %0d cycles of acceptance", SCRUB_LIMIT),
+         answered ? $sformatf("answer after %0d cycles", latency) : "no answer",
+         answered && latency <= SCRUB_LIMIT);
+    item(run, "answered_during_stream", $sformatf("answer before the stream stops %0d cycles after acceptance",
+         stream_stop - accept_edge), answered ? $sformatf("answer after %0d cycles", latency) : "no answer",
+         answered && longint'(captured_answer[waiting]) < stream_stop);
+  endtask
+
+  task automatic test_scrub_order();
+    power_up();
+    foreach (SCRUB_SPACINGS[index]) begin
+      scrub_case($sformatf("scrub_order_spacing%0d", SCRUB_SPACINGS[index]), SCRUB_SPACINGS[index],
+                 SCRUB_TAG + 'h100 * index);
+    end
+  endtask
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
@@ -1323,11 +2147,17 @@
     $display("laiwu_l1d directed testbench: test %s seed %0d", test_name, seed);
 
     case (test_name)
-      "reset3":           test_reset3();
-      "store_burst":      test_store_burst();
-      "write_then_error": test_counter_order("write_then_error", 1);
-      "error_then_write": test_counter_order("error_then_write", 0);
-      default:            fail($sformatf("unknown test %s", test_name));
+      "reset3":             test_reset3();
+      "store_burst":        test_store_burst();
+      "write_then_error":   test_counter_order("write_then_error", 1);
+      "error_then_write":   test_counter_order("error_then_write", 0);
+      "parked_miss":        test_parked_miss();
+      "side_order":         test_side_order();
+      "store_behind_fills": test_store_behind_fills();
+      "ar_order":           test_ar_order();
+      "install_order":      test_install_order();
+      "scrub_order":        test_scrub_order();
+      default:              fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
   end
--- a/tb/l1d_tb_pkg.sv
+++ b/tb/l1d_tb_pkg.sv
@@ -145,6 +145,9 @@
   logic [1:0] read_response_word  [logic [28:0]];
   logic [1:0] write_response_word [logic [28:0]];
 
+  // R latency of a burst whose ARADDR falls in the word, ahead of r_latency_min and r_latency_max
+  int read_latency_word [logic [28:0]];
+
   // Statistics
   longint unsigned stat_loads          = 0;
   longint unsigned stat_stores         = 0;
