// ============================================================================
// l1d_tb.sv : self-checking top-level testbench of laiwu_l1d
// ============================================================================

module l1d_tb;

  import l1d_pkg::*;
  import l1d_tb_pkg::*;

  // ==========================================================================
  // Design and testbench components
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        mst_req_valid;
  logic        mst_req_ready;
  logic        mst_req_write;
  logic        mst_req_uncached;
  logic [1:0]  mst_req_size;
  logic [2:0]  mst_req_id;
  logic [31:0] mst_req_addr;
  logic [63:0] mst_req_wdata;
  logic        mst_rsp_valid;
  logic [2:0]  mst_rsp_id;
  logic [63:0] mst_rsp_rdata;
  logic        mst_rsp_error;

  logic        chk_req_ready;
  logic        chk_rsp_valid;
  logic [2:0]  chk_rsp_id;
  logic [63:0] chk_rsp_rdata;
  logic        chk_rsp_error;

  logic        axi_arvalid;
  logic        axi_arready;
  logic [1:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [1:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_awaddr;
  logic [2:0]  axi_awsize;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;

  logic [1:0]  fcu_err;
  logic [15:0] scan_out;

  port_request_t twin;
  port_request_t checker_stage [2] = '{default: '0};

  logic lockstep_check     = 1'b1;
  logic pair_error_allowed = 1'b0;

  laiwu_l1d dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .mst_req_valid    (mst_req_valid),
    .mst_req_ready    (mst_req_ready),
    .mst_req_write    (mst_req_write),
    .mst_req_uncached (mst_req_uncached),
    .mst_req_size     (mst_req_size),
    .mst_req_id       (mst_req_id),
    .mst_req_addr     (mst_req_addr),
    .mst_req_wdata    (mst_req_wdata),
    .mst_rsp_valid    (mst_rsp_valid),
    .mst_rsp_id       (mst_rsp_id),
    .mst_rsp_rdata    (mst_rsp_rdata),
    .mst_rsp_error    (mst_rsp_error),
    .chk_req_valid    (checker_stage[1].valid),
    .chk_req_ready    (chk_req_ready),
    .chk_req_write    (checker_stage[1].write),
    .chk_req_uncached (checker_stage[1].uncached),
    .chk_req_size     (checker_stage[1].size),
    .chk_req_id       (checker_stage[1].id),
    .chk_req_addr     (checker_stage[1].address),
    .chk_req_wdata    (checker_stage[1].data),
    .chk_rsp_valid    (chk_rsp_valid),
    .chk_rsp_id       (chk_rsp_id),
    .chk_rsp_rdata    (chk_rsp_rdata),
    .chk_rsp_error    (chk_rsp_error),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awsize       (axi_awsize),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .fcu_err          (fcu_err),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  l1d_tb_core u_master_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (mst_req_valid),
    .req_ready    (mst_req_ready),
    .req_write    (mst_req_write),
    .req_uncached (mst_req_uncached),
    .req_size     (mst_req_size),
    .req_id       (mst_req_id),
    .req_addr     (mst_req_addr),
    .req_wdata    (mst_req_wdata),
    .rsp_valid    (mst_rsp_valid),
    .rsp_id       (mst_rsp_id),
    .rsp_rdata    (mst_rsp_rdata),
    .rsp_error    (mst_rsp_error),
    .twin         (twin)
  );

  // Checker core: the master core's requests two cycles later. Its reset is
  // delayed alike, so the stages are never cleared.
  always @(posedge clk) begin
    checker_stage[0] <= twin;
    checker_stage[1] <= checker_stage[0];
  end

  l1d_tb_axi_slave u_memory (
    .clk     (clk),
    .aresetn (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awsize  (axi_awsize),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp)
  );

  l1d_tb_checks u_checks (
    .clk                (clk),
    .rst_n              (rst_n),
    .lockstep_check     (lockstep_check),
    .pair_error_allowed (pair_error_allowed),
    .mst_req_ready      (mst_req_ready),
    .mst_rsp_valid      (mst_rsp_valid),
    .mst_rsp_id         (mst_rsp_id),
    .mst_rsp_rdata      (mst_rsp_rdata),
    .mst_rsp_error      (mst_rsp_error),
    .chk_req_ready      (chk_req_ready),
    .chk_rsp_valid      (chk_rsp_valid),
    .chk_rsp_id         (chk_rsp_id),
    .chk_rsp_rdata      (chk_rsp_rdata),
    .chk_rsp_error      (chk_rsp_error),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rready         (axi_rready),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awsize         (axi_awsize),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bready         (axi_bready),
    .fcu_err            (fcu_err)
  );

  // ==========================================================================
  // Clock, cycle count and watchdog
  // ==========================================================================
  real     period_ns;
  longint  watchdog_cycles = 100_000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns * 0.5ns) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      abort_run();
    end
    if (stop_request) begin
      abort_run();
    end
  end

  // Error pair monitor for latency measurements. Equal rails are the error
  // code, 2'b00 or 2'b11, whichever the data and the pattern give.
  bit              pair_error_seen   = 0;
  longint unsigned pair_error_first  = 0;
  int              pair_error_cycles = 0;
  logic [1:0]      pair_error_code   = 2'b00;

  always @(posedge clk) begin
    if (rst_n && fcu_err[0] === fcu_err[1]) begin
      pair_error_cycles++;
      if (!pair_error_seen) begin
        pair_error_seen  = 1;
        pair_error_first = cycle;
        pair_error_code  = fcu_err;
      end
    end
  end

  // Counter events seen at the ports, by the first edge that samples the
  // count: an errored R beat or B three edges after its handshake, and a
  // cycle of the error code one edge after fcu_err shows it.
  localparam int AXI_EVENT_EDGES      = 3;
  localparam int MISMATCH_EVENT_EDGES = 1;

  bit record_events       = 0;
  int axi_events      [longint unsigned];
  int mismatch_events [longint unsigned];
  int double_errors       = 0;

  always @(posedge clk) begin
    int errors;
    if (rst_n && record_events) begin
      errors = int'(axi_rvalid && axi_rready && axi_rresp[1]) +
               int'(axi_bvalid && axi_bready && axi_bresp[1]);
      if (errors > 0) begin
        axi_events[cycle + AXI_EVENT_EDGES] = errors;
      end
      if (errors == 2) begin
        double_errors++;
      end
      if (fcu_err[0] === fcu_err[1]) begin
        mismatch_events[cycle + MISMATCH_EVENT_EDGES] = 1;
      end
    end
  end

  // ==========================================================================
  // Request helpers
  // ==========================================================================
  int next_label = 0;

  function automatic request_t blank_request();
    request_t request;
    request.idle            = 0;
    request.idle_cycles     = 0;
    request.write           = 0;
    request.uncached        = 0;
    request.size            = 2'd3;
    request.address         = '0;
    request.data            = '0;
    request.label           = -1;
    request.expect_hit      = 0;
    request.unique_bytes    = 0;
    request.diverge         = 0;
    request.checker_address = '0;
    request.checker_data    = '0;
    request.checker_id_flip = '0;
    request.not_before      = 0;
    request.forced_id       = -1;
    return request;
  endfunction

  function automatic int new_label();
    next_label++;
    return next_label;
  endfunction

  function automatic void push_load(logic [31:0] address, logic [1:0] size = 2'd3,
                                    bit uncached = 0, int label = -1, bit expect_hit = 0);
    request_t request;
    request            = blank_request();
    request.address    = address;
    request.size       = size;
    request.uncached   = uncached;
    request.label      = label;
    request.expect_hit = expect_hit;
    request_queue.push_back(request);
  endfunction

  function automatic void push_store(logic [31:0] address, logic [1:0] size, logic [63:0] data,
                                     bit uncached = 0, int label = -1);
    request_t request;
    request          = blank_request();
    request.write    = 1;
    request.address  = address;
    request.size     = size;
    request.data     = data;
    request.uncached = uncached;
    request.label    = label;
    request_queue.push_back(request);
  endfunction

  function automatic void push_idle(int cycles);
    request_t request;
    request             = blank_request();
    request.idle        = 1;
    request.idle_cycles = cycles;
    request_queue.push_back(request);
  endfunction

  // Window stores put the 16-bit value in the half that addr[2] selects
  function automatic void push_register_store(logic [5:0] index, logic [15:0] value,
                                              int label = -1);
    logic [31:0] address;
    address = window_address(index);
    push_store(address, 2'd2, 64'(value) << (32 * address[2]), 1, label);
  endfunction

  // Window stores of one, two or eight bytes, at a byte offset in the
  // register's slot. An 8-byte store takes the aligned word of the slot.
  function automatic void push_partial_store(logic [5:0] index, logic [1:0] size, int offset,
                                             logic [63:0] data, bit uncached = 1,
                                             int label = -1);
    logic [31:0] address;
    address = window_address(index);
    case (size)
      2'd3:    address[2:0] = 3'b000;
      2'd1:    address[1:0] = 2'(offset) & 2'b10;
      default: address[1:0] = 2'(offset);
    endcase
    push_store(address, size, data, uncached, label);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_label(int label, int limit = 3000);
    int waited;
    waited = 0;
    while (!captured_data.exists(label) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!captured_data.exists(label)) begin
      fail($sformatf("request %0d got no response within %0d cycles", label, limit));
    end
  endtask

  task automatic wait_accept(int label, int limit = 3000);
    int waited;
    waited = 0;
    while (!captured_accept.exists(label) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!captured_accept.exists(label)) begin
      fail($sformatf("request %0d not accepted within %0d cycles", label, limit));
    end
  endtask

  // Quiet: nothing queued, no load or AXI-bound store outstanding
  task automatic wait_quiet(int settle = 16, int limit = 20000);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < settle && waited < limit) begin
      @(negedge clk);
      waited++;
      if (request_queue.size() == 0 && !mst_req_valid && loads_outstanding() == 0 &&
          stores_outstanding() == 0 && !axi_arvalid && !axi_rvalid && !axi_awvalid &&
          !axi_wvalid && !axi_bvalid) begin
        calm++;
      end else begin
        calm = 0;
      end
    end
    if (calm < settle) begin
      fail($sformatf("traffic not drained after %0d cycles: %0d queued, %0d loads, %0d stores outstanding",
                     limit, request_queue.size(), loads_outstanding(), stores_outstanding()));
    end
  endtask

  task automatic read_register(logic [5:0] index, output int value);
    int          label;
    logic [31:0] address;
    address = window_address(index);
    label   = new_label();
    push_load(address, 2'd2, 1, label);
    wait_label(label);
    value = captured_data.exists(label) ?
            int'((captured_data[label] >> (32 * address[2])) & 64'hFFFF) : -1;
  endtask

  task automatic write_register(logic [5:0] index, logic [15:0] value);
    push_register_store(index, value);
  endtask

  // Counters are compared as deltas against an earlier reading
  task automatic check_counter(string name, logic [5:0] index, int earlier, int low, int high,
                               output int now);
    read_register(index, now);
    if (now - earlier < low || now - earlier > high) begin
      if (low == high) begin
        fail($sformatf("%s moved by %0d, expected %0d", name, now - earlier, low));
      end else begin
        fail($sformatf("%s moved by %0d, expected %0d to %0d", name, now - earlier, low, high));
      end
    end
  endtask

  // ==========================================================================
  // Reset of the block, both cores and the interconnect together
  // ==========================================================================
  localparam int WALK_LIMIT = 4 * 64 + 48;

  longint unsigned last_ready_rise = 0;
  bit              ready_reported  = 0;

  // A load queued with first_label waits at the port through the tag walk and
  // must be taken in the first cycle that ready is high.
  task automatic reset_all(int low_cycles = 8, int first_label = -1,
                           logic [31:0] first_address = '0);
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    drop_traffic();
    l1d_fault_pkg::clear_all();
    wait_cycles(low_cycles);
    if (first_label >= 0) begin
      push_load(first_address, 2'd3, 0, first_label);
    end
    rst_n = 1'b1;

    waited = 0;
    @(posedge clk);
    while (mst_req_ready !== 1'b1 && waited < WALK_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    last_ready_rise = cycle;
    if (!ready_reported) begin
      ready_reported = 1;
      $display("FIGURE reset_ready_cycles %0d", waited + 1);
    end
    if (mst_req_ready !== 1'b1) begin
      fail($sformatf("mst_req_ready still low %0d cycles after reset", WALK_LIMIT));
    end
    @(negedge clk);
    if (first_label >= 0) begin
      wait_accept(first_label);
      if (captured_accept.exists(first_label) && captured_accept[first_label] != last_ready_rise) begin
        fail($sformatf("first request after reset accepted at cycle %0d, ready rose at %0d",
                       captured_accept[first_label], last_ready_rise));
      end
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("laiwu_l1d testbench: test %s seed %0d", test_name, seed);

    case (test_name)
      "workload":   test_workload();
      "virus":      test_virus();
      "virus_fill": test_virus_fill();
      "lockstep":   test_lockstep();
      "errors":     test_errors();
      "reset":      test_reset();
      "ordering":   test_ordering();
      "random":     test_random();
      "window":     test_window();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void abort_run();
    $display("BENCH FAIL: %0d checks failed, run stopped", failures);
    $fatal(1, "BENCH FAIL");
  endfunction

  // ==========================================================================
  // Traffic generation
  // ==========================================================================
  typedef struct {
    int tag_base;
    int tags;
    int hot_tags;
    int hot_percent;
    int set_base;
    int sets;
    int store_percent;
    int uncached_percent;
    int window_percent;
    int idle_percent;
    int max_idle;
  } traffic_t;

  localparam logic [15:0] WAY_PATTERNS [14] = '{16'h0, 16'h1, 16'h2, 16'h4, 16'h8, 16'h3, 16'h5,
                                                 16'h6, 16'h9, 16'hA, 16'hC, 16'h7, 16'hB, 16'hE};

  localparam logic [5:0] WINDOW_REGISTERS [6] = '{CFG_WAY_DISABLE, CFG_INJECT, CFG_CNT_CORRECTABLE,
                                                  CFG_CNT_UNCORRECTABLE, CFG_CNT_AXI_ERROR,
                                                  CFG_CNT_MISMATCH};
  localparam logic [1:0] PARTIAL_SIZES [3]    = '{2'd0, 2'd1, 2'd3};

  function automatic int pick(int range);
    return int'($urandom_range(range - 1, 0));
  endfunction

  function automatic logic [31:0] align(logic [31:0] address, logic [1:0] size);
    logic [31:0] aligned;
    aligned = address;
    case (size)
      2'd1:    aligned[0]   = 1'b0;
      2'd2:    aligned[1:0] = 2'b00;
      2'd3:    aligned[2:0] = 3'b000;
      default: aligned = address;
    endcase
    return aligned;
  endfunction

  function automatic logic [31:0] random_cache_address(traffic_t traffic);
    int tag;
    if (traffic.hot_tags > 0 && pick(100) < traffic.hot_percent) begin
      tag = traffic.tag_base + pick(traffic.hot_tags);
    end else begin
      tag = traffic.tag_base + pick(traffic.tags);
    end
    return cache_address(tag, traffic.set_base + pick(traffic.sets), pick(8)) | 32'(pick(8));
  endfunction

  function automatic void push_random(int count, traffic_t traffic);
    for (int index = 0; index < count; index++) begin
      int          roll;
      logic [1:0]  size;
      logic [31:0] address;
      request_t    request;

      if (pick(100) < traffic.idle_percent) begin
        push_idle(1 + pick(traffic.max_idle));
      end

      roll = pick(100);
      size = 2'(pick(4));
      if (roll < traffic.window_percent) begin
        case (pick(4))
          0: push_register_store(CFG_WAY_DISABLE, WAY_PATTERNS[pick(14)]);
          1: push_load(window_address(CFG_WAY_DISABLE), 2'd2, 1'(pick(2)));
          2: push_load(window_address(WINDOW_REGISTERS[pick(6)]), 2'd2, 1'(pick(2)));
          default: begin
            size = PARTIAL_SIZES[pick(3)];
            push_partial_store(WINDOW_REGISTERS[pick(6)], size, pick(4), {$urandom(), $urandom()},
                               1'(pick(2)));
          end
        endcase
        continue;
      end

      if (roll < traffic.window_percent + traffic.uncached_percent) begin
        address = align(UNCACHED_BASE + 32'(8 * pick(16) + pick(8)), size);
        if (pick(100) < traffic.store_percent) begin
          request              = blank_request();
          request.write        = 1;
          request.uncached     = 1;
          request.address      = address;
          request.size         = size;
          request.data         = {$urandom(), $urandom()};
          request.unique_bytes = 1;
          request_queue.push_back(request);
        end else begin
          push_load(address, size, 1);
        end
        continue;
      end

      address = align(random_cache_address(traffic), size);
      if (pick(100) < traffic.store_percent) begin
        request              = blank_request();
        request.write        = 1;
        request.address      = address;
        request.size         = size;
        request.data         = {$urandom(), $urandom()};
        request.unique_bytes = 1;
        request_queue.push_back(request);
      end else begin
        push_load(address, size);
      end
    end
  endfunction

  function automatic void default_memory_timing();
    ar_ready_percent     = 100;
    aw_ready_percent     = 100;
    w_ready_percent      = 100;
    r_latency_min        = 3;
    r_latency_max        = 10;
    r_gap_percent        = 0;
    r_interleave_percent = 0;
    b_latency_min        = 2;
    b_latency_max        = 8;
    hold_ar              = 0;
    hold_r               = 0;
    hold_aw              = 0;
    hold_w               = 0;
    hold_b               = 0;
  endfunction

  function automatic void random_memory_timing();
    ar_ready_percent     = 40 + pick(61);
    aw_ready_percent     = 40 + pick(61);
    w_ready_percent      = 40 + pick(61);
    r_latency_min        = 1 + pick(4);
    r_latency_max        = r_latency_min + pick(40);
    r_gap_percent        = pick(30);
    r_interleave_percent = pick(40);
    b_latency_min        = 1 + pick(4);
    b_latency_max        = b_latency_min + pick(30);
  endfunction

  // ==========================================================================
  // Fault injection helpers
  // ==========================================================================
  function automatic int row_of(logic [31:0] address);
    return int'(address[11:4]);
  endfunction

  function automatic int bank_of(logic [31:0] address);
    return int'(address[3]);
  endfunction

  function automatic int set_of(logic [31:0] address);
    return int'(address[11:6]);
  endfunction

  function automatic void flip_data_all_ways(logic [31:0] address, logic [63:0] mask);
    for (int way = 0; way < WAYS; way++) begin
      l1d_fault_pkg::flip(l1d_fault_pkg::data_id(bank_of(address), way), row_of(address), mask);
    end
  endfunction

  function automatic int fills_of(logic [31:0] address);
    return fill_requests.exists(line_of(address)) ? fill_requests[line_of(address)] : 0;
  endfunction

  function automatic void expect_fills(string name, logic [31:0] address, int count);
    if (fills_of(address) != count) begin
      fail($sformatf("%s: line %08h filled %0d times, expected %0d", name,
                     {line_of(address), 6'b0}, fills_of(address), count));
    end
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  localparam int WORKLOAD_TAG = 'h1000;
  localparam int HIT_LOADS    = 1000;

  task automatic test_workload();
    int          first;
    int          last;
    longint      span;
    traffic_t    traffic;
    longint      start_cycle;

    reset_all();

    // warm sixteen lines, and let the last installs finish
    for (int set = 0; set < 16; set++) begin
      push_load(cache_address(WORKLOAD_TAG, set, 0));
    end
    wait_quiet(100);

    // back-to-back hits on alternating banks
    first = new_label();
    last  = new_label();
    for (int index = 0; index < HIT_LOADS; index++) begin
      push_load(cache_address(WORKLOAD_TAG, (index / 8) % 16, index % 8), 2'd3, 0,
                index == 0 ? first : (index == HIT_LOADS - 1 ? last : -1), 1);
    end
    wait_accept(first);
    $display("FIGURE hits_start_ns %0d", longint'($realtime / 1ns));
    wait_accept(last);
    $display("FIGURE hits_end_ns %0d", longint'($realtime / 1ns));
    wait_quiet();
    span = longint'(captured_accept[last]) - longint'(captured_accept[first]) + 1;
    $display("FIGURE hit_load_cycles %0d", span);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    if (span > longint'(HIT_LOADS)) begin
      fail($sformatf("%0d hitting loads took %0d cycles to accept", HIT_LOADS, span));
    end
    if (hit_latency_count < HIT_LOADS) begin
      fail($sformatf("only %0d of %0d hitting loads answered", hit_latency_count, HIT_LOADS));
    end

    // sustained mix with a hot set of lines and a cold tail
    traffic.tag_base         = WORKLOAD_TAG;
    traffic.tags             = 16;
    traffic.hot_tags         = 2;
    traffic.hot_percent      = 85;
    traffic.set_base         = 0;
    traffic.sets             = 16;
    traffic.store_percent    = 30;
    traffic.uncached_percent = 4;
    traffic.window_percent   = 0;
    traffic.idle_percent     = 10;
    traffic.max_idle         = 4;
    r_latency_min = 8;
    r_latency_max = 24;
    start_cycle   = longint'(cycle);
    push_random(6000, traffic);
    wait_quiet();
    $display("FIGURE workload_cycles %0d", longint'(cycle) - start_cycle);
  endtask

  // ==========================================================================
  // Test: power virus
  // ==========================================================================
  localparam int VIRUS_TAG         = 'h2000;
  localparam int STREAM_TAG        = 'h3000;
  localparam int VIRUS_SETS        = 32;
  localparam int VIRUS_GROUPS      = 500;
  localparam int VIRUS_HITS        = 8;
  localparam int FILL_GROUPS       = 600;
  localparam int FILL_HITS         = 4;
  localparam int FILL_STORE_GROUPS = 4;

  localparam logic [63:0] PATTERN_LOW  = 64'h5555_5555_5555_5555;
  localparam logic [63:0] PATTERN_HIGH = 64'hAAAA_AAAA_AAAA_AAAA;

  // Successive reads of one bank alternate between the two patterns
  function automatic logic [63:0] virus_pattern(int word);
    return (word % 4 >= 2) ? PATTERN_HIGH : PATTERN_LOW;
  endfunction

  // Hits go to every way of the lower sets, misses to a stream of lines in the upper sets
  function automatic logic [31:0] virus_hit_address(int position);
    return cache_address(VIRUS_TAG + (position / 8) % WAYS, (position / 32) % VIRUS_SETS, position % 8);
  endfunction

  function automatic logic [31:0] virus_miss_address(int line, int word);
    return cache_address(STREAM_TAG + line / 32, VIRUS_SETS + line % 32, word);
  endfunction

  // Half-word stores that rewrite the pattern already held, so the hit data keep alternating
  function automatic void push_virus_store(int word, int group);
    push_store(cache_address(VIRUS_TAG + word % WAYS, (word / 4) % VIRUS_SETS, word / (4 * VIRUS_SETS)) |
               32'(2 * (group % 4)), 2'd1, virus_pattern(word / (4 * VIRUS_SETS)));
  endfunction

  // Patterned lines in every way of the lower sets, installed, and the stream's lines in memory
  task automatic prepare_virus(int stream_lines);
    reset_all();
    r_latency_min = 1;
    r_latency_max = 1;
    b_latency_min = 1;
    b_latency_max = 2;

    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < VIRUS_SETS; set++) begin
        for (int word = 0; word < 8; word++) begin
          preload(word_of(cache_address(VIRUS_TAG + way, set, word)), virus_pattern(word));
        end
      end
    end
    for (int line = 0; line < stream_lines; line++) begin
      for (int word = 0; word < 8; word++) begin
        preload(word_of(virus_miss_address(line, word)), word[0] ? PATTERN_HIGH : PATTERN_LOW);
      end
    end

    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < VIRUS_SETS; set++) begin
        push_load(cache_address(VIRUS_TAG + way, set, 0));
      end
    end
    wait_quiet();
  endtask

  // The window runs from the acceptance of the first request to that of the last
  task automatic measure_virus(string run, int first, int last);
    longint unsigned start_cycle;
    longint unsigned cycles;
    longint unsigned loads_before;
    longint unsigned stores_before;
    longint unsigned beats_before;
    longint unsigned bursts_before;
    real             beat_rate;
    real             load_rate;
    real             store_rate;
    real             fill_rate;

    wait_accept(first, 5000);
    start_cycle   = cycle;
    loads_before  = stat_loads;
    stores_before = stat_stores;
    beats_before  = stat_read_beats;
    bursts_before = stat_read_bursts;
    $display("FIGURE %s_start_ns %0d", run, longint'($realtime / 1ns));
    wait_accept(last, 40000);
    cycles = cycle - start_cycle;
    $display("FIGURE %s_end_ns %0d", run, longint'($realtime / 1ns));

    beat_rate  = real'(stat_read_beats - beats_before) / real'(cycles);
    load_rate  = real'(stat_loads - loads_before) / real'(cycles);
    store_rate = real'(stat_stores - stores_before) / real'(cycles);
    fill_rate  = real'(stat_read_bursts - bursts_before) / real'(cycles);
    $display("FIGURE %s_cycles %0d", run, cycles);
    $display("FIGURE %s_beat_rate %0.3f", run, beat_rate);
    $display("FIGURE %s_load_rate %0.3f", run, load_rate);
    $display("FIGURE %s_store_rate %0.3f", run, store_rate);

    // The macro models keep no access counts, so the rates of one macro below
    // are derived from accepted requests and fills as the array schedule
    // states them. A fill writes one tag macro twice, and reads and writes one
    // data macro and one check macro for each of its eight words.
    $display("%s macro access rates, derived from request and fill counts:", run);
    $display("FIGURE %s_tag_access_rate %0.3f", run, load_rate + store_rate + 0.5 * fill_rate);
    $display("FIGURE %s_data_access_rate %0.3f", run,
             (4.0 * load_rate + 5.0 * store_rate + 16.0 * fill_rate) / 8.0);
    $display("FIGURE %s_check_access_rate %0.3f", run,
             (load_rate + 2.0 * store_rate + 16.0 * fill_rate) / 2.0);
    wait_quiet();
  endtask

  // Eight hits and a read-modify-write store in every group, and a miss in
  // every second one. Loads stall while a fill answer waits, so more misses
  // lower the array rate more than they raise the beat rate.
  task automatic test_virus();
    int first;
    int last;
    int store_word;

    prepare_virus(VIRUS_GROUPS / 2);
    first      = new_label();
    last       = new_label();
    store_word = 0;
    for (int group = 0; group < VIRUS_GROUPS; group++) begin
      for (int slot = 0; slot < VIRUS_HITS; slot++) begin
        push_load(virus_hit_address(group * VIRUS_HITS + slot), 2'd3, 0,
                  (group == 0 && slot == 0) ? first : -1);
      end
      store_word = (store_word + 13) % (WAYS * VIRUS_SETS * 8);
      push_virus_store(store_word, group);
      if (group % 2 == 1) begin
        push_load(virus_miss_address(group / 2, group % 8), 2'd3, 0,
                  group == VIRUS_GROUPS - 1 ? last : -1);
      end
    end
    measure_virus("virus", first, last);
  endtask

  // A miss to a new line heads every group, so that all three fill buffers
  // stay busy and each burst comes at one R beat a cycle. Installs go ahead of
  // store updates in the engine, so the hits and a store in every fourth group
  // take the cycles left. With a fifth hit a group, a freed buffer waits for
  // its next miss while the beat rate stays the same.
  task automatic test_virus_fill();
    int first;
    int last;
    int store_word;

    prepare_virus(FILL_GROUPS);
    first      = new_label();
    last       = new_label();
    store_word = 0;
    for (int group = 0; group < FILL_GROUPS; group++) begin
      push_load(virus_miss_address(group, group % 8), 2'd3, 0,
                group == 0 ? first : (group == FILL_GROUPS - 1 ? last : -1));
      for (int slot = 0; slot < FILL_HITS; slot++) begin
        push_load(virus_hit_address(group * FILL_HITS + slot));
      end
      if (group % FILL_STORE_GROUPS == FILL_STORE_GROUPS - 1) begin
        store_word = (store_word + 13) % (WAYS * VIRUS_SETS * 8);
        push_virus_store(store_word, group);
      end
    end
    measure_virus("virus_fill", first, last);
  endtask

  // ==========================================================================
  // Test: lockstep
  // ==========================================================================
  // Mismatch latency is counted from the edge that accepts the request causing
  // the difference on mst_ (the INJECT store, or the master copy of a request
  // whose checker copy differs) to the first edge at which fcu_err shows equal
  // rails. A compared output can differ no earlier than the cycle after that
  // acceptance, so the count is never below the specification's.
  localparam int LOCKSTEP_TAG   = 'h4000;
  localparam int MISMATCH_LIMIT = 7;
  localparam int INJECT_LATENCY = 7;

  task automatic test_lockstep();
    int          base;
    int          now;
    int          label;
    int          latency;
    int          worst;
    request_t    request;

    reset_all();
    push_load(cache_address(LOCKSTEP_TAG, 1, 0));
    push_load(cache_address(LOCKSTEP_TAG, 2, 0));
    wait_quiet();
    read_register(CFG_CNT_MISMATCH, base);
    worst = 0;

    // one injection into each compared group
    for (int group = 0; group < 16; group++) begin
      wait_quiet(8);
      label             = new_label();
      pair_error_seen   = 0;
      pair_error_cycles = 0;
      push_register_store(CFG_INJECT, 16'h0010 | 16'(group), label);
      wait_accept(label);
      wait_cycles(24);
      if (!pair_error_seen) begin
        fail($sformatf("injection into group %0d never showed on fcu_err", group));
        continue;
      end
      latency = int'(pair_error_first - captured_accept[label]);
      $display("injection group %2d: error code %b after %0d cycles, for %0d cycles", group,
               pair_error_code, latency, pair_error_cycles);
      worst = latency > worst ? latency : worst;
      if ($isunknown(pair_error_code)) begin
        fail($sformatf("injection into group %0d showed fcu_err %b", group, pair_error_code));
      end
      if (latency != INJECT_LATENCY) begin
        fail($sformatf("injection into group %0d showed after %0d cycles, expected %0d", group,
                       latency, INJECT_LATENCY));
      end
      if (pair_error_cycles != 1) begin
        fail($sformatf("one-cycle injection into group %0d showed for %0d cycles", group,
                       pair_error_cycles));
      end
    end
    wait_cycles(16);
    check_counter("CNT_MISMATCH after 16 injections", CFG_CNT_MISMATCH, base, 16, 16, now);
    push_load(window_address(CFG_INJECT), 2'd2, 1);

    // a counter load right behind an injection returns the count with it
    label = new_label();
    push_register_store(CFG_INJECT, 16'h001A);
    push_load(window_address(CFG_CNT_MISMATCH), 2'd2, 1, label);
    wait_label(label);
    if (captured_data.exists(label) &&
        int'((captured_data[label] >> 32) & 64'hFFFF) != now + 1) begin
      fail($sformatf("CNT_MISMATCH load right behind an injection returned %0d, expected %0d",
                     int'((captured_data[label] >> 32) & 64'hFFFF), now + 1));
    end
    wait_quiet();
    read_register(CFG_CNT_MISMATCH, now);

    // an injection among loads and stores
    push_load(cache_address(LOCKSTEP_TAG, 1, 1));
    push_store(cache_address(LOCKSTEP_TAG, 1, 2), 2'd3, 64'h0123_4567_89AB_CDEF);
    push_register_store(CFG_INJECT, 16'h0013);
    push_load(cache_address(LOCKSTEP_TAG, 2, 3));
    wait_quiet();
    wait_cycles(16);
    check_counter("CNT_MISMATCH after an injection in traffic", CFG_CNT_MISMATCH, now, 1, 1, now);

    // counters clear on a write
    write_register(CFG_CNT_MISMATCH, 16'h0000);
    check_counter("CNT_MISMATCH after a clearing write", CFG_CNT_MISMATCH, 0, 0, 0, now);

    // checker load to another set
    wait_quiet();
    lockstep_check     = 0;
    pair_error_allowed = 1;
    pair_error_seen    = 0;
    label = new_label();
    request                 = blank_request();
    request.address         = cache_address(LOCKSTEP_TAG, 1, 0);
    request.checker_address = cache_address(LOCKSTEP_TAG, 2, 0);
    request.diverge         = 1;
    request.label           = label;
    request_queue.push_back(request);
    wait_label(label);
    wait_cycles(20);
    if (!pair_error_seen) begin
      fail("a checker load to another set never showed on fcu_err");
    end else begin
      latency = int'(pair_error_first - captured_accept[label]);
      $display("divergent checker load: error code after %0d cycles", latency);
      worst = latency > worst ? latency : worst;
      if (latency > MISMATCH_LIMIT) begin
        fail($sformatf("divergent checker load showed after %0d cycles", latency));
      end
    end
    wait_quiet();
    read_register(CFG_CNT_MISMATCH, now);
    if (now < 1) begin
      fail("CNT_MISMATCH did not count the divergent checker load");
    end

    // checker store with other data: seen when it drains, so not timed
    reset_all();
    pair_error_seen         = 0;
    request                 = blank_request();
    request.write           = 1;
    request.address         = cache_address(LOCKSTEP_TAG, 3, 0);
    request.data            = 64'h1111_2222_3333_4444;
    request.diverge         = 1;
    request.checker_address = request.address;
    request.checker_data    = 64'h1111_2222_3333_4445;
    request_queue.push_back(request);
    wait_quiet();
    wait_cycles(16);
    if (!pair_error_seen) begin
      fail("a checker store with other data never showed on fcu_err");
    end
    reset_all();
    pair_error_allowed = 0;
    lockstep_check     = 1;

    test_single_bit_divergence();
    test_mismatch_range();

    $display("FIGURE mismatch_latency_cycles %0d", worst);
    push_load(cache_address(LOCKSTEP_TAG, 3, 0));
    wait_quiet();
  endtask

  // ==========================================================================
  // Single-bit divergences
  // ==========================================================================
  // Compared vector positions of the fields that one request can change alone
  localparam int         RSP_ID_POSITION       = 2;
  localparam int         ARADDR_POSITION       = 343;
  localparam int         AWADDR_POSITION       = 390;
  localparam int         WDATA_POSITION        = 426;
  localparam int         CFG_WR_INDEX_POSITION = 500;
  localparam int         CFG_WR_DATA_POSITION  = 506;
  localparam int         CFG_RD_INDEX_POSITION = 523;

  // Index 0x3E is unmapped, and so is every index one bit away from it
  localparam logic [5:0] CFG_SPARE = 6'h3E;

  task automatic diverge_once(string what, request_t request, int position);
    int label;
    wait_quiet(8);
    label           = new_label();
    request.diverge = 1;
    request.label   = label;
    pair_error_seen = 0;
    request_queue.push_back(request);
    wait_accept(label);
    wait_quiet(8);
    wait_cycles(8);
    if (!pair_error_seen) begin
      fail($sformatf("%s: compared bit %0d alone differs and never showed on fcu_err", what,
                     position));
    end else if ($isunknown(pair_error_code)) begin
      fail($sformatf("%s: compared bit %0d alone differs and fcu_err showed %b", what, position,
                     pair_error_code));
    end
  endtask

  task automatic test_single_bit_divergence();
    request_t request;

    push_load(cache_address(LOCKSTEP_TAG, 1, 0));
    wait_quiet();
    lockstep_check     = 0;
    pair_error_allowed = 1;

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      request                 = blank_request();
      request.uncached        = 1;
      request.size            = 2'd0;
      request.address         = UNCACHED_BASE + 32'h700;
      request.checker_address = request.address ^ (32'h1 << bit_index);
      diverge_once("uncached load address", request, ARADDR_POSITION + bit_index);
    end

    // address bits below 3 would move the strobes too
    for (int bit_index = 3; bit_index < 32; bit_index++) begin
      request                 = blank_request();
      request.write           = 1;
      request.uncached        = 1;
      request.address         = UNCACHED_BASE + 32'h780;
      request.data            = 64'h0F1E_2D3C_4B5A_6978;
      request.checker_address = request.address ^ (32'h1 << bit_index);
      request.checker_data    = request.data;
      diverge_once("uncached store address", request, AWADDR_POSITION + bit_index);
    end

    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      request                 = blank_request();
      request.write           = 1;
      request.uncached        = 1;
      request.address         = UNCACHED_BASE + 32'h7C0;
      request.data            = 64'h8796_A5B4_C3D2_E1F0;
      request.checker_address = request.address;
      request.checker_data    = request.data ^ (64'h1 << bit_index);
      diverge_once("uncached store data", request, WDATA_POSITION + bit_index);
    end

    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      request                 = blank_request();
      request.write           = 1;
      request.uncached        = 1;
      request.size            = 2'd2;
      request.address         = window_address(CFG_SPARE);
      request.checker_address = request.address;
      request.checker_data    = 64'h1 << bit_index;
      diverge_once("window store data", request, CFG_WR_DATA_POSITION + bit_index);
    end

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      request                 = blank_request();
      request.write           = 1;
      request.uncached        = 1;
      request.size            = 2'd2;
      request.address         = window_address(CFG_SPARE);
      request.checker_address = request.address ^ (32'h4 << bit_index);
      diverge_once("window store index", request, CFG_WR_INDEX_POSITION + bit_index);

      request                 = blank_request();
      request.uncached        = 1;
      request.size            = 2'd2;
      request.address         = window_address(CFG_SPARE);
      request.checker_address = request.address ^ (32'h4 << bit_index);
      diverge_once("window load index", request, CFG_RD_INDEX_POSITION + bit_index);
    end

    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      request                 = blank_request();
      request.address         = cache_address(LOCKSTEP_TAG, 1, 3);
      request.checker_address = request.address;
      request.checker_id_flip = 3'(1 << bit_index);
      diverge_once("load id", request, RSP_ID_POSITION + bit_index);
    end

    reset_all();
    pair_error_allowed = 0;
    lockstep_check     = 1;
  endtask

  // ==========================================================================
  // Mismatch counter range
  // ==========================================================================
  localparam int COUNT_EVENTS = 70;
  localparam int COUNT_LIMIT  = 'hFFFF;

  // A hitting load whose checker copy carries another id differs in rsp_id
  // for exactly its response cycle.
  function automatic void push_id_divergence(int count);
    request_t request;
    for (int index = 0; index < count; index++) begin
      request                 = blank_request();
      request.address         = cache_address(LOCKSTEP_TAG, 1, index % 8);
      request.diverge         = 1;
      request.checker_address = request.address;
      request.checker_id_flip = 3'd1;
      request_queue.push_back(request);
    end
  endfunction

  task automatic test_mismatch_range();
    int now;

    push_load(cache_address(LOCKSTEP_TAG, 1, 0));
    wait_quiet();
    lockstep_check     = 0;
    pair_error_allowed = 1;
    write_register(CFG_CNT_MISMATCH, 16'h0000);
    check_counter("CNT_MISMATCH after a clearing write", CFG_CNT_MISMATCH, 0, 0, 0, now);

    push_id_divergence(COUNT_EVENTS);
    wait_quiet();
    check_counter("CNT_MISMATCH past 64 cycles", CFG_CNT_MISMATCH, 0, COUNT_EVENTS, COUNT_EVENTS,
                  now);

    watchdog_cycles = cycle + 200_000;
    push_id_divergence(COUNT_LIMIT);
    wait_quiet(16, 150_000);
    check_counter("CNT_MISMATCH saturated", CFG_CNT_MISMATCH, 0, COUNT_LIMIT, COUNT_LIMIT, now);
    write_register(CFG_CNT_MISMATCH, 16'h0000);
    check_counter("CNT_MISMATCH cleared from saturation", CFG_CNT_MISMATCH, 0, 0, 0, now);

    reset_all();
    pair_error_allowed = 0;
    lockstep_check     = 1;
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================
  localparam int ERROR_TAG = 'h5000;

  // Faults go in only after the last install of a line has written its tag
  localparam int INSTALL_SETTLE = 64;

  task automatic test_errors();
    int          correctable;
    int          uncorrectable;
    int          now;
    logic [31:0] address;
    logic [31:0] other;
    logic [63:0] word;
    logic [63:0] mask;
    logic [63:0] value;
    logic [27:0] tag;
    logic [7:0]  check;
    longint unsigned rlast_before;

    reset_all();
    read_register(CFG_CNT_CORRECTABLE, correctable);
    read_register(CFG_CNT_UNCORRECTABLE, uncorrectable);

    // One line per set, so the faults may go into every way of a row: the
    // ways that do not hold the line are invalid and must be ignored.

    // correctable data bit: corrected, scrubbed, counted once
    address = cache_address(ERROR_TAG, 1, 2);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    flip_data_all_ways(address, 64'h1 << 5);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    check_counter("CNT_CORRECTABLE, data bit", CFG_CNT_CORRECTABLE, correctable, 1, 1, correctable);
    push_load(address, 2'd3, 0, -1, 1);
    wait_quiet();
    check_counter("CNT_CORRECTABLE, load after scrub", CFG_CNT_CORRECTABLE, correctable, 0, 0,
                  correctable);

    // correctable check bit
    address = cache_address(ERROR_TAG, 2, 5);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    l1d_fault_pkg::flip(l1d_fault_pkg::check_id(bank_of(address)), row_of(address),
                        64'h0808_0808);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    check_counter("CNT_CORRECTABLE, check bit", CFG_CNT_CORRECTABLE, correctable, 1, 1,
                  correctable);
    push_load(address, 2'd3, 0, -1, 1);
    wait_quiet();

    // correctable tag bit, and a tag check bit, in ways that may not hit
    address = cache_address(ERROR_TAG, 3, 0);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    l1d_fault_pkg::flip(l1d_fault_pkg::tag_id(2), set_of(address), 64'h1 << 7);
    push_load(address | 32'h8);
    wait_quiet();
    check_counter("CNT_CORRECTABLE, tag bit", CFG_CNT_CORRECTABLE, correctable, 1, 1, correctable);
    l1d_fault_pkg::flip(l1d_fault_pkg::tag_id(1), set_of(address), 64'h1 << 24);
    push_load(address | 32'h10);
    wait_quiet();
    check_counter("CNT_CORRECTABLE, tag check bit", CFG_CNT_CORRECTABLE, correctable, 1, 1,
                  correctable);
    push_load(address | 32'h18, 2'd3, 0, -1, 1);
    wait_quiet();

    // uncorrectable data: the line is invalidated and fetched again
    address = cache_address(ERROR_TAG, 4, 6);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    flip_data_all_ways(address, (64'h1 << 3) | (64'h1 << 40));
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    check_counter("CNT_UNCORRECTABLE, data", CFG_CNT_UNCORRECTABLE, uncorrectable, 1, 1,
                  uncorrectable);
    expect_fills("uncorrectable data", address, 2);
    push_load(address, 2'd3, 0, -1, 1);
    wait_quiet();
    check_counter("CNT_CORRECTABLE, uncorrectable data", CFG_CNT_CORRECTABLE, correctable, 0, 0,
                  correctable);

    // uncorrectable check byte
    address = cache_address(ERROR_TAG, 5, 3);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    l1d_fault_pkg::flip(l1d_fault_pkg::check_id(bank_of(address)), row_of(address),
                        64'h4141_4141);
    push_load(address);
    wait_quiet();
    check_counter("CNT_UNCORRECTABLE, check byte", CFG_CNT_UNCORRECTABLE, uncorrectable, 1, 1,
                  uncorrectable);
    expect_fills("uncorrectable check byte", address, 2);

    // a load with a correctable error and a store right behind it (the load
    // returns the old data)
    address = cache_address(ERROR_TAG, 6, 1);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    flip_data_all_ways(address, 64'h1 << 11);
    push_load(address);
    push_store(address, 2'd3, 64'hFEDC_BA98_7654_3210);
    wait_quiet();
    check_counter("CNT_CORRECTABLE, load then store", CFG_CNT_CORRECTABLE, correctable, 1, 1,
                  correctable);
    push_load(address, 2'd3, 0, -1, 1);
    wait_quiet();

    // stuck data bit: every load returns corrected data and counts once or
    // twice, once when it parks on the scrub of another
    address = cache_address(ERROR_TAG, 7, 1);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    word = reference_read(word_of(address));
    for (int way = 0; way < WAYS; way++) begin
      l1d_fault_pkg::stuck(l1d_fault_pkg::data_id(bank_of(address), way), row_of(address),
                           64'h1 << 20, ~word);
    end
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      push_load(address);
    end
    wait_quiet();
    check_counter("CNT_CORRECTABLE, stuck data bit", CFG_CNT_CORRECTABLE, correctable, 3, 6,
                  correctable);
    l1d_fault_pkg::clear_all();

    // stuck check bit, set against the check byte that each way would hold
    address = cache_address(ERROR_TAG, 8, 3);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    word  = reference_read(word_of(address));
    mask  = '0;
    value = '0;
    for (int way = 0; way < WAYS; way++) begin
      check = data_check(word, data_address(2'(way), 1'(bank_of(address)), 8'(row_of(address))));
      mask[8 * way + 6]  = 1'b1;
      value[8 * way + 6] = ~check[6];
    end
    l1d_fault_pkg::stuck(l1d_fault_pkg::check_id(bank_of(address)), row_of(address), mask, value);
    push_load(address);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    check_counter("CNT_CORRECTABLE, stuck check bit", CFG_CNT_CORRECTABLE, correctable, 2, 4,
                  correctable);
    l1d_fault_pkg::clear_all();
    check_counter("CNT_UNCORRECTABLE, single-bit faults", CFG_CNT_UNCORRECTABLE, uncorrectable, 0,
                  0, uncorrectable);

    // ---- only way 0 enabled, so a line's way is known ----
    write_register(CFG_WAY_DISABLE, 16'h000E);
    read_register(CFG_WAY_DISABLE, now);

    // stuck tag bit
    address = cache_address(ERROR_TAG, 10, 0);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    tag = tag_word(1'b1, address[31:12], 2'd0, address[11:6]);
    l1d_fault_pkg::stuck(l1d_fault_pkg::tag_id(0), set_of(address), 64'h1 << 3,
                         64'(~tag));
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      push_load(address | 32'(8 * repeat_index));
    end
    wait_quiet();
    check_counter("CNT_CORRECTABLE, stuck tag bit", CFG_CNT_CORRECTABLE, correctable, 3, 6,
                  correctable);
    l1d_fault_pkg::clear_all();
    push_load(address | 32'h20, 2'd3, 0, -1, 1);
    wait_quiet();
    expect_fills("stuck tag bit", address, 1);

    // uncorrectable tag: invalidated and fetched again
    address = cache_address(ERROR_TAG, 11, 2);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    l1d_fault_pkg::flip(l1d_fault_pkg::tag_id(0), set_of(address), (64'h1 << 1) | (64'h1 << 14));
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    check_counter("CNT_UNCORRECTABLE, tag", CFG_CNT_UNCORRECTABLE, uncorrectable, 1, 1,
                  uncorrectable);
    expect_fills("uncorrectable tag", address, 2);

    // correctable tag error in the row that a fill is installing, swept over
    // the cycles around the install
    for (int offset = 0; offset < 12; offset++) begin
      address = cache_address(ERROR_TAG, 12 + offset, 0);
      other   = cache_address(ERROR_TAG + 1, 12 + offset, 0);
      push_load(address);
      wait_quiet();
      r_latency_min = 20;
      r_latency_max = 20;
      rlast_before  = last_rlast_cycle;
      push_load(other);
      for (int waited = 0; waited < 500 && last_rlast_cycle == rlast_before; waited++) begin
        @(negedge clk);
      end
      wait_cycles(offset);
      l1d_fault_pkg::flip(l1d_fault_pkg::tag_id(0), set_of(address), 64'h1 << 2);
      push_load(address | 32'h8);
      push_load(other | 32'h8);
      push_load(address | 32'h10);
      push_load(other | 32'h10);
      wait_quiet();
      default_memory_timing();
    end
    check_counter("CNT_UNCORRECTABLE, tag error during install", CFG_CNT_UNCORRECTABLE,
                  uncorrectable, 0, 0, uncorrectable);
    read_register(CFG_CNT_CORRECTABLE, correctable);

    // garbage in the other ways' data and check bytes leaves a hit clean
    address = cache_address(ERROR_TAG, 30, 5);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    write_register(CFG_WAY_DISABLE, 16'h0000);
    read_register(CFG_WAY_DISABLE, now);
    for (int way = 1; way < WAYS; way++) begin
      l1d_fault_pkg::flip(l1d_fault_pkg::data_id(bank_of(address), way), row_of(address),
                          {$urandom(), $urandom()} | 64'h0000_0101_0000_0003);
    end
    l1d_fault_pkg::flip(l1d_fault_pkg::check_id(bank_of(address)), row_of(address),
                        64'({$urandom()} & 32'hFFFF_FF00) | 64'h0301_0700);
    push_load(address, 2'd3, 0, -1, 1);
    push_load(address, 2'd3, 0, -1, 1);
    wait_quiet();
    check_counter("CNT_CORRECTABLE, garbage in other ways", CFG_CNT_CORRECTABLE, correctable, 0,
                  0, correctable);
    check_counter("CNT_UNCORRECTABLE, garbage in other ways", CFG_CNT_UNCORRECTABLE,
                  uncorrectable, 0, 0, uncorrectable);

    test_beat_errors();
    test_counter_range();
  endtask

  // ==========================================================================
  // Errors on single beats of a fill
  // ==========================================================================
  localparam int BEAT_TAG = 'h5100;

  // Every fill buffer carries the error on the same word at once, first on
  // the critical beat and then on beat 5 of the burst.
  task automatic test_beat_errors();
    logic [31:0] address;
    int          critical;
    int          errors;

    read_register(CFG_CNT_AXI_ERROR, errors);
    r_latency_min = 16;
    r_latency_max = 16;
    for (int pass = 0; pass < 2; pass++) begin
      for (int word = 0; word < 8; word++) begin
        critical = (word + 3 * pass) % 8;
        for (int fill = 0; fill < NUM_FILL_BUFFERS; fill++) begin
          address = cache_address(BEAT_TAG + 8 * pass + word, 40 + fill, word);
          read_response_word[word_of(address)] = fill[0] ? AXI_DECERR : AXI_SLVERR;
          push_load(cache_address(BEAT_TAG + 8 * pass + word, 40 + fill, critical));
        end
        for (int fill = 0; fill < NUM_FILL_BUFFERS; fill++) begin
          push_load(cache_address(BEAT_TAG + 8 * pass + word, 40 + fill, word));
          push_load(cache_address(BEAT_TAG + 8 * pass + word, 40 + fill, (word + 1) % 8));
        end
        wait_quiet();
        check_counter($sformatf("CNT_AXI_ERROR, word %0d errored in %0d fills", word,
                                NUM_FILL_BUFFERS), CFG_CNT_AXI_ERROR, errors, NUM_FILL_BUFFERS,
                      NUM_FILL_BUFFERS, errors);

        // not installed: fetched again
        for (int fill = 0; fill < NUM_FILL_BUFFERS; fill++) begin
          push_load(cache_address(BEAT_TAG + 8 * pass + word, 40 + fill, (word + 2) % 8));
        end
        wait_quiet();
        for (int fill = 0; fill < NUM_FILL_BUFFERS; fill++) begin
          expect_fills($sformatf("fill with word %0d errored", word),
                       cache_address(BEAT_TAG + 8 * pass + word, 40 + fill, 0), 2);
        end
        check_counter("CNT_AXI_ERROR, errored fills fetched again", CFG_CNT_AXI_ERROR, errors,
                      NUM_FILL_BUFFERS, NUM_FILL_BUFFERS, errors);
      end
    end
    read_response_word.delete();
    default_memory_timing();
  endtask

  // ==========================================================================
  // Counter range
  // ==========================================================================
  localparam int          SATURATE_TAG    = 'h5200;
  localparam logic [15:0] LOAD_VALUES [4] = '{16'hFFFF, 16'h8001, 16'h00FE, 16'h5A5A};

  // Each counter goes past bit 6. The AXI error counter is also driven into
  // saturation, with errored fills at one beat per cycle.
  task automatic test_counter_range();
    logic [31:0]     address;
    int              now;
    longint unsigned errors_before;
    longint unsigned errors;
    int              counts [4];

    address = cache_address(ERROR_TAG, 31, 4);
    push_load(address);
    wait_quiet(INSTALL_SETTLE);
    write_register(CFG_CNT_CORRECTABLE, 16'h0000);
    write_register(CFG_CNT_UNCORRECTABLE, 16'h0000);
    check_counter("CNT_CORRECTABLE after a clearing write", CFG_CNT_CORRECTABLE, 0, 0, 0, now);
    check_counter("CNT_UNCORRECTABLE after a clearing write", CFG_CNT_UNCORRECTABLE, 0, 0, 0, now);
    for (int event_index = 0; event_index < COUNT_EVENTS; event_index++) begin
      flip_data_all_ways(address, 64'h1 << (event_index % 64));
      push_load(address);
      wait_quiet();
    end
    check_counter("CNT_CORRECTABLE past 64 events", CFG_CNT_CORRECTABLE, 0, COUNT_EVENTS,
                  COUNT_EVENTS, now);
    for (int event_index = 0; event_index < COUNT_EVENTS; event_index++) begin
      flip_data_all_ways(address, 64'h3 << (event_index % 63));
      push_load(address);
      wait_quiet(INSTALL_SETTLE);
    end
    check_counter("CNT_UNCORRECTABLE past 64 events", CFG_CNT_UNCORRECTABLE, 0, COUNT_EVENTS,
                  COUNT_EVENTS, now);

    // a write loads its own counter only
    push_register_store(CFG_INJECT, 16'h0010);
    wait_quiet();
    for (int index = 0; index < 4; index++) begin
      read_register(CFG_CNT_CORRECTABLE + 6'(index), counts[index]);
      if (counts[index] <= 0) begin
        fail($sformatf("counter %0d reads %0d before the loading writes", index, counts[index]));
      end
    end
    for (int loaded = 0; loaded < 4; loaded++) begin
      write_register(CFG_CNT_CORRECTABLE + 6'(loaded), LOAD_VALUES[loaded]);
      counts[loaded] = int'(LOAD_VALUES[loaded]);
      for (int index = 0; index < 4; index++) begin
        check_counter($sformatf("counter %0d after a write of %04h to counter %0d", index,
                                LOAD_VALUES[loaded], loaded), CFG_CNT_CORRECTABLE + 6'(index), 0,
                      counts[index], counts[index], now);
      end
    end

    // errored fills until the count passes 0xFFFF
    watchdog_cycles = cycle + 300_000;
    write_register(CFG_CNT_AXI_ERROR, 16'h0000);
    check_counter("CNT_AXI_ERROR after a clearing write", CFG_CNT_AXI_ERROR, 0, 0, 0, now);
    errors_before = stat_read_errors + stat_write_errors;
    r_latency_min = 1;
    r_latency_max = 1;
    for (int set = 0; set < SETS; set++) begin
      read_error_line[line_of(cache_address(SATURATE_TAG, set, 0))] = 1;
    end
    for (int set = 0; set < 9; set++) begin
      push_load(cache_address(SATURATE_TAG, set, 0));
    end
    wait_quiet();
    errors = stat_read_errors + stat_write_errors - errors_before;
    check_counter("CNT_AXI_ERROR past 64 events", CFG_CNT_AXI_ERROR, 0, int'(errors),
                  int'(errors), now);
    // loads that find their line in flight attach, so the count is watched
    for (int batch = 0; batch < 40 && errors <= longint'(COUNT_LIMIT); batch++) begin
      for (int load = 0; load < 1024; load++) begin
        push_load(cache_address(SATURATE_TAG, load % SETS, load % 8));
      end
      wait_quiet(16, 20_000);
      errors = stat_read_errors + stat_write_errors - errors_before;
    end
    if (errors <= longint'(COUNT_LIMIT)) begin
      fail($sformatf("saturation run gave only %0d AXI errors", errors));
    end
    check_counter("CNT_AXI_ERROR saturated", CFG_CNT_AXI_ERROR, 0, COUNT_LIMIT, COUNT_LIMIT, now);
    write_register(CFG_CNT_AXI_ERROR, 16'h0000);
    check_counter("CNT_AXI_ERROR cleared from saturation", CFG_CNT_AXI_ERROR, 0, 0, 0, now);
    read_error_line.delete();
    default_memory_timing();
  endtask

  // ==========================================================================
  // Test: reset
  // ==========================================================================
  localparam int RESET_TAG = 'h6000;

  task automatic test_reset();
    traffic_t    traffic;
    logic [31:0] address;
    int          label;

    reset_all();
    traffic.tag_base         = RESET_TAG;
    traffic.tags             = 6;
    traffic.hot_tags         = 0;
    traffic.hot_percent      = 0;
    traffic.set_base         = 0;
    traffic.sets             = 4;
    traffic.store_percent    = 40;
    traffic.uncached_percent = 10;
    traffic.window_percent   = 0;
    traffic.idle_percent     = 10;
    traffic.max_idle         = 3;

    // mid-traffic, with fills and stores outstanding on a slow interconnect
    for (int round = 0; round < 4; round++) begin
      ar_ready_percent = 60;
      aw_ready_percent = 60;
      w_ready_percent  = 50;
      r_latency_min    = 10;
      r_latency_max    = 40;
      r_gap_percent    = 20;
      b_latency_min    = 5;
      b_latency_max    = 40;
      push_random(150, traffic);
      wait_cycles(40 + 37 * round);
      $display("reset %0d: %0d loads and %0d stores outstanding, %0d requests queued", round,
               loads_outstanding(), stores_outstanding(), request_queue.size());
      default_memory_timing();
      label = new_label();
      reset_all(4 + 2 * round, label, cache_address(RESET_TAG, round, 1));
      push_random(100, traffic);
      wait_quiet();
    end

    // a load miss whose AR was taken and whose data never came
    address = cache_address(RESET_TAG + 8, 5, 3);
    hold_r = 1;
    push_load(address);
    for (int waited = 0; waited < 500 && fills_of(address) == 0; waited++) begin
      @(negedge clk);
    end
    expect_fills("load miss before the reset", address, 1);
    wait_cycles(6);
    reset_all(6, new_label(), cache_address(RESET_TAG + 9, 5, 0));
    hold_r = 0;
    push_load(address);
    push_load(address | 32'h8);
    wait_quiet();
    expect_fills("load after a reset that dropped its fill", address, 2);

    // an AR still waiting for arready
    address = cache_address(RESET_TAG + 8, 6, 0);
    hold_ar = 1;
    push_load(address);
    wait_cycles(20);
    if (axi_arvalid !== 1'b1) begin
      fail("no AR waiting for arready before the reset");
    end
    reset_all(5, new_label(), cache_address(RESET_TAG + 9, 6, 0));
    hold_ar = 0;
    push_load(address);
    wait_quiet();

    // a store whose AW was taken and whose W was not
    address = cache_address(RESET_TAG + 8, 7, 0);
    hold_w = 1;
    push_store(address, 2'd3, 64'h0F0F_0F0F_0F0F_0F0F);
    wait_cycles(20);
    reset_all(7, new_label(), cache_address(RESET_TAG + 9, 7, 0));
    hold_w = 0;
    push_load(address);
    wait_quiet();

    // a store waiting for its write response, with a load of its line behind
    address = cache_address(RESET_TAG + 8, 8, 0);
    hold_b = 1;
    push_store(address, 2'd3, 64'h7777_0000_7777_0000);
    push_load(address | 32'h8);
    wait_cycles(30);
    reset_all(8, new_label(), address);
    hold_b = 0;
    push_load(address | 32'h10);
    wait_quiet();
  endtask

  // ==========================================================================
  // Test: ordering
  // ==========================================================================
  localparam int ORDER_TAG = 'h7000;

  task automatic test_ordering();
    logic [31:0]     address;
    logic [31:0]     other;
    longint unsigned writes_before;
    longint unsigned uncached_before;
    int              errors_before;
    int              now;

    reset_all();

    // stores before and after a missing load of their line
    address = cache_address(ORDER_TAG, 1, 0);
    push_store(address, 2'd3, 64'hA1A1_A1A1_0000_0001);
    push_store(address + 16, 2'd3, 64'hA2A2_A2A2_0000_0002);
    push_load(address + 8);
    push_load(address + 16);
    wait_quiet();
    push_load(address);
    push_load(address + 16);
    wait_quiet();

    // back-to-back misses to one line issue one AR
    address = cache_address(ORDER_TAG, 2, 1);
    push_load(address);
    push_load(address + 32);
    push_load(address - 8);
    push_load(address + 16);
    wait_quiet();
    expect_fills("back-to-back misses", address, 1);

    // a load with a correctable error and a store right behind it
    address = cache_address(ORDER_TAG, 3, 4);
    push_load(address);
    wait_quiet();
    flip_data_all_ways(address, 64'h1 << 33);
    push_load(address);
    push_store(address, 2'd2, 64'h0000_0000_CAFE_F00D);
    wait_quiet();
    push_load(address);
    wait_quiet();

    // four lines of one set fill the four ways, and a line hit before each
    // miss survives every miss (a few cycles later, because the specification
    // leaves the timing of the replacement state open)
    for (int tag = 0; tag < WAYS; tag++) begin
      push_load(cache_address(ORDER_TAG + tag, 20, tag));
    end
    wait_quiet(INSTALL_SETTLE);
    for (int tag = 0; tag < WAYS; tag++) begin
      push_load(cache_address(ORDER_TAG + tag, 20, 7 - tag), 2'd3, 0, -1, 1);
      expect_fills("four lines in four ways", cache_address(ORDER_TAG + tag, 20, 0), 1);
    end
    wait_quiet();
    for (int round = 0; round < 2 * WAYS; round++) begin
      address = cache_address(ORDER_TAG, 20, round % 8);
      push_load(address, 2'd3, 0, -1, 1);
      push_idle(4);
      push_load(cache_address(ORDER_TAG + 8 + round, 20, 0));
      wait_quiet(INSTALL_SETTLE);
      push_load(address, 2'd3, 0, -1, 1);
      wait_quiet();
    end

    // window store, window load, window store
    push_register_store(CFG_WAY_DISABLE, 16'h0002);
    push_load(window_address(CFG_WAY_DISABLE), 2'd2, 1);
    push_register_store(CFG_WAY_DISABLE, 16'h0000);
    push_load(window_address(CFG_WAY_DISABLE), 2'd2, 0);
    wait_quiet();
    write_register(CFG_CNT_AXI_ERROR, 16'h0000);
    check_counter("CNT_AXI_ERROR after a clearing write", CFG_CNT_AXI_ERROR, 0, 0, 0, now);
    push_load(window_address(6'h3F), 2'd2, 1);
    push_load(window_address(CFG_INJECT), 2'd2, 1);
    wait_quiet();

    // uncached stores to one address never merge
    address       = UNCACHED_BASE + 32'h100;
    writes_before = stat_writes;
    hold_aw       = 1;
    push_store(address, 2'd2, 64'h0000_0000_1111_1111, 1);
    push_store(address, 2'd2, 64'h0000_0000_2222_2222, 1);
    push_store(address + 4, 2'd2, 64'h3333_3333_0000_0000, 1);
    wait_cycles(30);
    hold_aw = 0;
    wait_quiet();
    if (stat_writes - writes_before != 3) begin
      fail($sformatf("three uncached stores gave %0d AXI writes", stat_writes - writes_before));
    end

    // uncached loads are answered in program order, also when a younger one
    // reuses the id of an older one that was answered first
    r_latency_min = 20;
    r_latency_max = 20;
    for (int index = 0; index < 5; index++) begin
      if (index == 4) begin
        push_idle(30);
      end
      push_load(UNCACHED_BASE + 32'h180 + 32'(8 * index), 2'd3, 1);
    end
    wait_quiet();
    default_memory_timing();

    // an uncached load waits for older uncached write responses
    address = UNCACHED_BASE + 32'h200;
    hold_b  = 1;
    push_store(address, 2'd3, 64'h4444_5555_6666_7777, 1);
    push_load(address + 8, 2'd3, 1);
    push_load(address, 2'd2, 1);
    wait_cycles(40);
    if (loads_outstanding() != 2) begin
      fail("uncached loads answered while an older uncached store waits for its response");
    end
    hold_b = 0;
    wait_quiet();

    // a store accepted between a load miss and the fill
    address = cache_address(ORDER_TAG, 4, 0);
    hold_r  = 1;
    push_load(address);
    push_store(address + 8, 2'd3, 64'hBEEF_0000_BEEF_0001);
    push_store(address, 2'd0, 64'h0000_0000_0000_0077);
    wait_cycles(30);
    hold_r = 0;
    push_load(address + 8);
    wait_quiet();
    push_load(address);
    push_load(address + 8);
    wait_quiet();
    expect_fills("store between a miss and its fill", address, 1);

    // partial stores to one word merge while AW waits
    address       = cache_address(ORDER_TAG, 5, 2);
    other         = cache_address(ORDER_TAG, 6, 2);
    push_load(address);
    wait_quiet();
    writes_before = stat_writes;
    hold_aw       = 1;
    push_store(other, 2'd3, 64'h0102_0304_0506_0708);
    for (int lane = 0; lane < 8; lane++) begin
      push_store(address + lane, 2'd0, 64'(8'h90 + lane) << (8 * lane));
    end
    wait_cycles(30);
    hold_aw = 0;
    wait_quiet();
    if (stat_writes - writes_before != 2) begin
      fail($sformatf("eight byte stores to one word gave %0d AXI writes, expected one merged write",
                     stat_writes - writes_before - 1));
    end
    push_load(address, 2'd3, 0, -1, 1);
    wait_quiet();

    // no merge into an entry that a load waits for
    writes_before = stat_writes;
    hold_aw       = 1;
    push_store(other, 2'd3, 64'h1112_1314_1516_1718);
    push_store(address, 2'd0, 64'h0000_0000_0000_00C1);
    push_load(address);
    push_store(address + 1, 2'd0, 64'h0000_0000_0000_C200);
    wait_cycles(30);
    hold_aw = 0;
    wait_quiet();
    if (stat_writes - writes_before != 3) begin
      fail($sformatf("stores around a waiting load gave %0d AXI writes, expected 3",
                     stat_writes - writes_before));
    end

    // disabling the way of a fill in flight, then enabling it again
    write_register(CFG_WAY_DISABLE, 16'h000E);
    read_register(CFG_WAY_DISABLE, now);
    address = cache_address(ORDER_TAG, 7, 0);
    hold_r  = 1;
    push_load(address);
    wait_cycles(10);
    push_register_store(CFG_WAY_DISABLE, 16'h0001);
    wait_cycles(30);
    hold_r = 0;
    read_register(CFG_WAY_DISABLE, now);
    push_store(address, 2'd3, 64'h5151_5151_5151_5151);
    write_register(CFG_WAY_DISABLE, 16'h0000);
    read_register(CFG_WAY_DISABLE, now);
    push_load(address);
    push_load(address + 8);
    wait_quiet();

    // every way disabled: cacheable accesses go out uncached
    write_register(CFG_WAY_DISABLE, 16'h000F);
    read_register(CFG_WAY_DISABLE, now);
    address         = cache_address(ORDER_TAG, 8, 3);
    uncached_before = stat_uncached_reads;
    push_load(address + 4, 2'd2);
    push_store(address, 2'd1, 64'h0000_0000_0000_9999);
    push_load(address, 2'd1);
    wait_quiet();
    if (stat_uncached_reads - uncached_before != 2) begin
      fail($sformatf("with every way disabled two loads gave %0d uncached reads",
                     stat_uncached_reads - uncached_before));
    end
    expect_fills("every way disabled", address, 0);
    write_register(CFG_WAY_DISABLE, 16'h0000);
    read_register(CFG_WAY_DISABLE, now);
    push_load(address);
    push_load(address, 2'd3, 0, -1, 0);
    wait_quiet();
    expect_fills("ways enabled again", address, 1);

    // error responses on R and B
    read_register(CFG_CNT_AXI_ERROR, errors_before);
    address = cache_address(ORDER_TAG, 9, 2);
    read_error_line[line_of(address)] = 1;
    push_load(address);
    wait_quiet();
    push_load(address + 8);
    wait_quiet();
    expect_fills("load of a line answered with SLVERR", address, 2);
    check_counter("CNT_AXI_ERROR, two fills with SLVERR", CFG_CNT_AXI_ERROR, errors_before, 16,
                  16, errors_before);

    // one errored beat: the other words are answered, the line is not installed
    address = cache_address(ORDER_TAG, 11, 0);
    read_error_word[word_of(address) + 29'd5] = 1;
    push_load(address);
    wait_quiet();
    push_load(address + 40);
    push_load(address + 16);
    wait_quiet();
    expect_fills("fill with one errored beat", address, 2);
    check_counter("CNT_AXI_ERROR, fills with one errored beat", CFG_CNT_AXI_ERROR, errors_before,
                  2, 2, errors_before);
    address = UNCACHED_BASE + 32'h340;
    read_error_line[line_of(address)] = 1;
    push_load(address, 2'd3, 1);
    wait_quiet();
    check_counter("CNT_AXI_ERROR, uncached read with SLVERR", CFG_CNT_AXI_ERROR, errors_before, 1,
                  1, errors_before);
    address = cache_address(ORDER_TAG, 10, 0);
    write_error_word[word_of(address)] = 1;
    push_store(address, 2'd3, 64'h2468_ACE0_1357_9BDF);
    wait_quiet();
    check_counter("CNT_AXI_ERROR, write with DECERR", CFG_CNT_AXI_ERROR, errors_before, 1, 1,
                  errors_before);

    // R and B errors in the same cycle, swept over the read latency
    b_latency_min = 4;
    b_latency_max = 4;
    for (int latency = 1; latency <= 6; latency++) begin
      r_latency_min = latency;
      r_latency_max = latency;
      push_store(address, 2'd2, 64'(latency));
      push_load(UNCACHED_BASE + 32'h340, 2'd3, 1);
      wait_quiet();
    end
    default_memory_timing();
    check_counter("CNT_AXI_ERROR, read and write errors together", CFG_CNT_AXI_ERROR,
                  errors_before, 12, 12, errors_before);

    reset_all();
    test_response_codes();
    test_attach_window();
    reset_all();
    test_replacement();

    replay_cases();
  endtask

  // ==========================================================================
  // Read response codes
  // ==========================================================================
  localparam logic [1:0] RESPONSE_CODES [4] = '{AXI_OKAY, AXI_EXOKAY, AXI_SLVERR, AXI_DECERR};
  localparam int         RESPONSE_TAG       = 'h7100;

  // Each code goes to an uncached read, to the critical beat of one fill and
  // to a later beat of another. Only SLVERR and DECERR are errors.
  task automatic test_response_codes();
    logic [31:0] uncached;
    logic [31:0] critical;
    logic [31:0] later;
    logic [1:0]  response;
    int          errors;
    int          now;

    read_register(CFG_CNT_AXI_ERROR, errors);
    for (int code = 0; code < 4; code++) begin
      response = RESPONSE_CODES[code];
      uncached = UNCACHED_BASE + 32'h600 + 32'(8 * code);
      critical = cache_address(RESPONSE_TAG + code, 21, 2);
      later    = cache_address(RESPONSE_TAG + code, 22, 1);
      read_response_word[word_of(uncached)]     = response;
      read_response_word[word_of(critical)]     = response;
      read_response_word[word_of(later) + 29'd3] = response;

      push_load(uncached, 2'd3, 1);
      push_load(critical);
      push_load(later);
      push_load(later + 24);
      push_load(later + 8);
      wait_quiet();
      check_counter($sformatf("CNT_AXI_ERROR, RRESP %b on three beats", response),
                    CFG_CNT_AXI_ERROR, errors, 3 * response[1], 3 * response[1], errors);

      // an errored fill is fetched again, a clean one hits
      push_load(critical + 8, 2'd3, 0, -1, !response[1]);
      push_load(later + 24, 2'd3, 0, -1, !response[1]);
      wait_quiet();
      expect_fills($sformatf("fill with RRESP %b on the critical beat", response), critical,
                   response[1] ? 2 : 1);
      expect_fills($sformatf("fill with RRESP %b on a later beat", response), later,
                   response[1] ? 2 : 1);
      check_counter($sformatf("CNT_AXI_ERROR, RRESP %b on two fills again", response),
                    CFG_CNT_AXI_ERROR, errors, 2 * response[1], 2 * response[1], errors);
    end
    read_response_word.delete();
  endtask

  // ==========================================================================
  // Loads that meet a fill around its install
  // ==========================================================================
  localparam int ATTACH_TAG   = 'h7300;
  localparam int ATTACH_SWEEP = 56;

  // Every fill buffer takes a line, and a second load of each line follows
  // the first fill's last beat by 0 to 55 cycles, so that one of them reaches
  // S3 in each cycle that a buffer stays visible after its install. In the
  // second pass beat 7 has an error, and the sweep crosses the one cycle in
  // which the buffer drains with no load attached.
  task automatic test_attach_window();
    longint unsigned rlast_before;
    int              tag;
    int              fills;

    r_latency_min = 20;
    r_latency_max = 20;
    for (int errored = 0; errored < 2; errored++) begin
      for (int offset = 0; offset < ATTACH_SWEEP; offset++) begin
        tag          = ATTACH_TAG + 64 * errored + offset;
        rlast_before = last_rlast_cycle;
        for (int fill = 0; fill < NUM_FILL_BUFFERS; fill++) begin
          if (errored) begin
            read_response_word[word_of(cache_address(tag, 24 + fill, 7))] = AXI_SLVERR;
          end
          push_load(cache_address(tag, 24 + fill, 0));
        end
        for (int waited = 0; waited < 500 && last_rlast_cycle == rlast_before; waited++) begin
          @(negedge clk);
        end
        wait_cycles(offset);
        for (int fill = 0; fill < NUM_FILL_BUFFERS; fill++) begin
          push_load(cache_address(tag, 24 + fill, 5));
        end
        wait_quiet();

        // an errored line is fetched again unless the second load attached
        for (int fill = 0; fill < NUM_FILL_BUFFERS; fill++) begin
          fills = fills_of(cache_address(tag, 24 + fill, 0));
          if (fills < 1 || fills > 1 + errored) begin
            fail($sformatf("line %08h filled %0d times, second load %0d cycles after the fill",
                           cache_address(tag, 24 + fill, 0), fills, offset));
          end
        end
      end
    end
    read_response_word.delete();
    default_memory_timing();
  endtask

  // ==========================================================================
  // Replacement order
  // ==========================================================================
  localparam int PLRU_TAG    = 'h7200;
  localparam int PLRU_ROUNDS = 6;
  localparam int PLRU_MISSES = 3;

  // Hit orders by way, one per round and shifted by the set
  localparam int HIT_ORDERS [6][4] = '{'{0, 1, 2, 3}, '{2, 3, 0, 1}, '{1, 0, 3, 2},
                                       '{3, 2, 1, 0}, '{0, 2, 1, 3}, '{3, 1, 2, 0}};

  // Bit 0 points to the victim pair, bit 1 into ways 0/1, bit 2 into ways 2/3
  function automatic logic [2:0] plru_touch(logic [2:0] state, int way);
    logic [2:0] next;
    next    = state;
    next[0] = (way < 2);
    if (way < 2) begin
      next[1] = (way == 0);
    end else begin
      next[2] = (way == 2);
    end
    return next;
  endfunction

  function automatic int plru_victim(logic [2:0] state);
    return state[0] ? 2 + int'(state[2]) : int'(state[1]);
  endfunction

  // Every set is filled, touched in a known order and missed again, and the
  // model's choice of victim is checked through the fills that the later
  // loads cause: a line that stayed hits, the one replaced is fetched again.
  task automatic test_replacement();
    int          resident [SETS][WAYS];
    logic [2:0]  tree [SETS];
    int          expected_fills [logic [25:0]];
    int          next_tag;
    int          evicted [SETS];
    int          victim;
    logic [31:0] address;

    next_tag = PLRU_TAG + WAYS;
    for (int set = 0; set < SETS; set++) begin
      tree[set] = '0;
    end

    // four lines per set into ways 0 to 3, all sets at once
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        address = cache_address(PLRU_TAG + way, set, way);
        push_load(address);
        resident[set][way]                = PLRU_TAG + way;
        expected_fills[line_of(address)] = 1;
        tree[set]                         = plru_touch(tree[set], way);
      end
      wait_quiet();
    end

    for (int round = 0; round < PLRU_ROUNDS; round++) begin
      // hits in this round's order
      for (int set = 0; set < SETS; set++) begin
        for (int step = 0; step < WAYS; step++) begin
          int way;
          way = HIT_ORDERS[(set + round) % 6][step];
          push_load(cache_address(resident[set][way], set, step));
          tree[set] = plru_touch(tree[set], way);
        end
      end
      push_idle(8);

      // one new line per set
      for (int set = 0; set < SETS; set++) begin
        victim       = plru_victim(tree[set]);
        evicted[set] = resident[set][victim];
        address      = cache_address(next_tag, set, round % 8);
        push_load(address);
        resident[set][victim]            = next_tag;
        expected_fills[line_of(address)] = 1;
        tree[set]                         = plru_touch(tree[set], victim);
      end
      next_tag++;
      wait_quiet();

      // the three lines that stayed hit, the replaced one misses
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (resident[set][way] != next_tag - 1) begin
            push_load(cache_address(resident[set][way], set, 7 - way));
            tree[set] = plru_touch(tree[set], way);
          end
        end
      end
      push_idle(8);
      for (int miss = 0; miss < PLRU_MISSES; miss++) begin
        for (int set = 0; set < SETS; set++) begin
          int tag;
          tag     = (miss == 0) ? evicted[set] : next_tag;
          victim  = plru_victim(tree[set]);
          address = cache_address(tag, set, miss);
          push_load(address);
          resident[set][victim] = tag;
          expected_fills[line_of(address)] =
            expected_fills.exists(line_of(address)) ? expected_fills[line_of(address)] + 1 : 1;
          tree[set] = plru_touch(tree[set], victim);
        end
        if (miss > 0) begin
          next_tag++;
        end
        wait_quiet();
      end

      foreach (expected_fills[line]) begin
        if (fills_of({line, 6'b0}) != expected_fills[line]) begin
          fail($sformatf("replacement round %0d: line %08h filled %0d times, expected %0d",
                         round, {line, 6'b0}, fills_of({line, 6'b0}), expected_fills[line]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Directed cases of the protocol models
  // ==========================================================================
  // The cases are the files named in the table of the directory's README.
  // Their cycle 0 is taken a few cycles after the counters have been read
  // following the tag walk, which leaves the cache in the same idle state.
  localparam string CASE_DIRECTORY = "tests/cases/";
  localparam int    SWEEP_LOW      = -4;
  localparam int    SWEEP_HIGH     = 3;

  typedef struct {
    longint      at;
    int          macro;
    int          row;
    logic [63:0] mask;
    bit          stuck;
    logic [63:0] value;
  } fault_t;

  function automatic string trim(string text);
    int first;
    int last;
    first = 0;
    last  = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) begin
      first++;
    end
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" ||
                             text[last] == "\r")) begin
      last--;
    end
    return (first > last) ? "" : text.substr(first, last);
  endfunction

  function automatic logic [63:0] hex_value(string text);
    logic [63:0] value;
    if (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) begin
      text = text.substr(2, text.len() - 1);
    end
    value = '0;
    void'($sscanf(text, "%h", value));
    return value;
  endfunction

  function automatic bit has_text(string text, string part);
    for (int position = 0; position + part.len() <= text.len(); position++) begin
      if (text.substr(position, position + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int macro_of(string name);
    int bank;
    int way;
    if (name.len() == 4 && name.substr(0, 2) == "tag") begin
      return l1d_fault_pkg::tag_id(name.substr(3, 3).atoi());
    end
    if (name.len() == 10 && name.substr(0, 5) == "data_b") begin
      bank = name.substr(6, 6).atoi();
      way  = name.substr(9, 9).atoi();
      return l1d_fault_pkg::data_id(bank, way);
    end
    if (name.len() == 8 && name.substr(0, 6) == "check_b") begin
      return l1d_fault_pkg::check_id(name.substr(7, 7).atoi());
    end
    fail($sformatf("case names an unknown macro %s", name));
    return 0;
  endfunction

  task automatic replay_cases();
    int    file;
    string line;
    string cells [$];
    string name;
    string text [$];
    bit    sweep;

    file = $fopen({CASE_DIRECTORY, "README.rst"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %sREADME.rst", CASE_DIRECTORY));
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = trim(line);
      if (line.len() > 8 && line.substr(0, 3) == "* - " &&
          line.substr(line.len() - 4, line.len() - 1) == ".txt") begin
        cells.push_back(line.substr(4, line.len() - 1));
      end
    end
    $fclose(file);
    if (cells.size() == 0) begin
      fail($sformatf("%sREADME.rst names no case", CASE_DIRECTORY));
    end

    foreach (cells[index]) begin
      name = cells[index];
      text.delete();
      file = $fopen({CASE_DIRECTORY, name}, "r");
      if (file == 0) begin
        fail($sformatf("cannot read case %s", name));
        continue;
      end
      while ($fgets(line, file) > 0) begin
        text.push_back(trim(line));
      end
      $fclose(file);

      // a case whose comment asks for a sweep moves its faults, and the
      // requests of the same cycle, over eight cycles
      sweep = 0;
      foreach (text[position]) begin
        sweep |= (text[position].len() > 0 && text[position][0] == "#" &&
                  has_text(text[position], "Sweep"));
      end
      if (sweep) begin
        for (int shift = SWEEP_LOW; shift <= SWEEP_HIGH; shift++) begin
          replay_case(name, text, shift);
        end
      end else begin
        replay_case(name, text, 0);
      end
    end
  endtask

  task automatic replay_case(string name, string text [$], int shift);
    fault_t          faults [$];
    int              labels [int];
    longint          fault_cycles [$];
    longint unsigned base;
    longint unsigned reads_before;
    longint unsigned writes_before;
    int              counters [3];
    int              now;
    string           word [8];
    string           where;
    request_t        request;
    fault_t          fault;
    logic [63:0]     value;

    $display("case %s, shift %0d", name, shift);
    reset_all();
    default_memory_timing();
    zero_memory = 1;
    slave_memory.delete();
    reference_memory.delete();
    read_register(CFG_CNT_CORRECTABLE, counters[0]);
    read_register(CFG_CNT_UNCORRECTABLE, counters[1]);
    read_register(CFG_CNT_AXI_ERROR, counters[2]);
    wait_quiet(4);
    reads_before  = stat_read_bursts;
    writes_before = stat_writes;
    base          = cycle + 4;

    foreach (text[index]) begin
      if (text[index].len() > 5 && text[index].substr(0, 4) == "fault") begin
        void'($sscanf(text[index], "%s %s %s %s %s %s %s", word[0], word[1], word[2], word[3],
                      word[4], word[5], word[6]));
        fault_cycles.push_back(longint'(word[1].atoi()));
      end
    end

    // settings, memory, requests and faults
    foreach (text[index]) begin
      for (int position = 0; position < 8; position++) begin
        word[position] = "";
      end
      if (text[index].len() == 0 || text[index][0] == "#") begin
        continue;
      end
      void'($sscanf(text[index], "%s %s %s %s %s %s %s %s", word[0], word[1], word[2], word[3],
                    word[4], word[5], word[6], word[7]));
      where = $sformatf("%s: %s", name, text[index]);
      case (word[0])
        "mem": begin
          preload(word_of(32'(hex_value(word[1]))), hex_value(word[2]));
        end
        "set": begin
          if (word[1] == "b_latency") begin
            b_latency_min = word[2].atoi();
            b_latency_max = word[2].atoi();
          end else if (word[1] == "r_latency") begin
            r_latency_min = word[2].atoi();
            r_latency_max = word[2].atoi();
          end else begin
            fail($sformatf("%s: unknown setting", where));
          end
        end
        "req": begin
          request            = blank_request();
          request.not_before = longint'(base) + longint'(word[1].atoi());
          foreach (fault_cycles[position]) begin
            if (fault_cycles[position] == longint'(word[1].atoi())) begin
              request.not_before += longint'(shift);
            end
          end
          request.write    = (word[2] == "ST" || word[2] == "UST");
          request.uncached = (word[2] == "ULD" || word[2] == "UST");
          request.address  = 32'(hex_value(word[3]));
          request.size     = 2'(word[4].atoi());
          request.data     = request.write ? hex_value(word[5]) : '0;
          if (!request.write) begin
            request.forced_id = word[6].atoi();
            request.label     = new_label();
            labels[request.forced_id] = request.label;
          end
          request_queue.push_back(request);
        end
        "fault": begin
          fault.at    = longint'(base) + longint'(word[1].atoi()) + longint'(shift);
          fault.macro = macro_of(word[2]);
          fault.row   = int'(hex_value(word[3]));
          fault.mask  = hex_value(word[4]);
          fault.stuck = (word[5] == "stuck");
          fault.value = fault.stuck ? hex_value(word[6]) : '0;
          faults.push_back(fault);
        end
        "expect", "expect_mem", "expect_count": begin
        end
        default: begin
          fail($sformatf("%s: unknown line", where));
        end
      endcase
    end

    foreach (faults[index]) begin
      while (longint'(cycle) < faults[index].at) begin
        @(negedge clk);
      end
      if (faults[index].stuck) begin
        l1d_fault_pkg::stuck(faults[index].macro, faults[index].row, faults[index].mask,
                             faults[index].value);
      end else begin
        l1d_fault_pkg::flip(faults[index].macro, faults[index].row, faults[index].mask);
      end
    end
    wait_quiet();

    // expectations
    foreach (text[index]) begin
      if (text[index].len() == 0 || text[index][0] == "#") begin
        continue;
      end
      void'($sscanf(text[index], "%s %s %s %s %s", word[0], word[1], word[2], word[3], word[4]));
      where = $sformatf("%s (shift %0d): %s", name, shift, text[index]);
      case (word[0])
        "expect": begin
          if (!labels.exists(word[1].atoi()) || !captured_data.exists(labels[word[1].atoi()])) begin
            fail($sformatf("%s: no such load answered", where));
          end else if (captured_data[labels[word[1].atoi()]] != hex_value(word[2]) ||
                       captured_error[labels[word[1].atoi()]] != 1'(word[3].atoi())) begin
            fail($sformatf("%s: returned %016h error %0d", where,
                           captured_data[labels[word[1].atoi()]],
                           captured_error[labels[word[1].atoi()]]));
          end
        end
        "expect_mem": begin
          value = slave_read(word_of(32'(hex_value(word[1]))));
          if (value != hex_value(word[2])) begin
            fail($sformatf("%s: memory holds %016h", where, value));
          end
        end
        "expect_count": begin
          case (word[1])
            "ar":            now = int'(stat_read_bursts - reads_before);
            "aw":            now = int'(stat_writes - writes_before);
            "correctable": begin
              read_register(CFG_CNT_CORRECTABLE, now);
              now -= counters[0];
            end
            "uncorrectable": begin
              read_register(CFG_CNT_UNCORRECTABLE, now);
              now -= counters[1];
            end
            "axi_error": begin
              read_register(CFG_CNT_AXI_ERROR, now);
              now -= counters[2];
            end
            default: begin
              fail($sformatf("%s: unknown count", where));
            end
          endcase
          if (word[2] == ">=" ? now < word[3].atoi() : now != word[2].atoi()) begin
            fail($sformatf("%s: counted %0d", where, now));
          end
        end
        default: begin
        end
      endcase
    end
    l1d_fault_pkg::clear_all();
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================
  localparam int RANDOM_TAG      = 'h8000;
  localparam int RANDOM_SETS     = 4;
  localparam int RANDOM_FAULTS   = 40;
  localparam int RANDOM_REQUESTS = 1500;

  bit fault_used [int];

  // One single-bit fault per code word, so every fault stays correctable
  function automatic void random_fault();
    int set;
    int way;
    int row;
    int bank;
    int key;
    for (int attempt = 0; attempt < 8; attempt++) begin
      set  = pick(RANDOM_SETS);
      way  = pick(WAYS);
      bank = pick(2);
      row  = 4 * set + pick(4);
      if (pick(4) == 0) begin
        key = 1000 + 64 * way + set;
        if (!fault_used.exists(key)) begin
          fault_used[key] = 1;
          l1d_fault_pkg::flip(l1d_fault_pkg::tag_id(way), set, 64'h1 << pick(28));
          return;
        end
      end else begin
        key = 4 * (256 * bank + row) + way;
        if (!fault_used.exists(key)) begin
          fault_used[key] = 1;
          if (pick(4) == 0) begin
            l1d_fault_pkg::flip(l1d_fault_pkg::check_id(bank), row, 64'h1 << (8 * way + pick(8)));
          end else begin
            l1d_fault_pkg::flip(l1d_fault_pkg::data_id(bank, way), row, 64'h1 << pick(64));
          end
          return;
        end
      end
    end
  endfunction

  task automatic test_random();
    traffic_t traffic;
    int       counters [4];
    int       now;

    reset_all();
    random_memory_timing();
    $display("memory timing: ar %0d%%, aw %0d%%, w %0d%%, R latency %0d..%0d gap %0d%% interleave %0d%%, B latency %0d..%0d",
             ar_ready_percent, aw_ready_percent, w_ready_percent, r_latency_min, r_latency_max,
             r_gap_percent, r_interleave_percent, b_latency_min, b_latency_max);
    for (int index = 0; index < 4; index++) begin
      read_register(CFG_CNT_CORRECTABLE + 6'(index), counters[index]);
    end

    traffic.tag_base         = RANDOM_TAG;
    traffic.tags             = 8;
    traffic.hot_tags         = 0;
    traffic.hot_percent      = 0;
    traffic.set_base         = 0;
    traffic.sets             = RANDOM_SETS;
    traffic.store_percent    = 35 + pick(20);
    traffic.uncached_percent = 6;
    traffic.window_percent   = 1;
    traffic.idle_percent     = 15;
    traffic.max_idle         = 6;
    push_random(RANDOM_REQUESTS, traffic);

    for (int fault = 0; fault < RANDOM_FAULTS && request_queue.size() > 0; fault++) begin
      wait_cycles(40 + pick(120));
      random_fault();
    end
    wait_quiet(16, 100000);
    write_register(CFG_WAY_DISABLE, 16'h0000);

    check_counter("CNT_UNCORRECTABLE after single-bit faults", CFG_CNT_UNCORRECTABLE,
                  counters[1], 0, 0, now);
    check_counter("CNT_AXI_ERROR without error responses", CFG_CNT_AXI_ERROR, counters[2], 0, 0,
                  now);
    check_counter("CNT_MISMATCH in lockstep", CFG_CNT_MISMATCH, counters[3], 0, 0, now);
    read_register(CFG_CNT_CORRECTABLE, now);
    $display("%0d single-bit faults gave %0d correctable events", fault_used.num(),
             now - counters[0]);
  endtask

  // ==========================================================================
  // Test: window
  // ==========================================================================
  localparam int          WINDOW_TAG    = 'h9000;
  localparam logic [63:0] PARTIAL_DATA  = 64'h5AA5_C31A_5AA5_C31A;
  localparam logic [15:0] PRESET_BASE   = 16'h6E01;
  localparam logic [15:0] PRESETS [6]   = '{16'h0001, 16'h1234, 16'h8000, 16'hFFFE, 16'hFFFF,
                                            16'h0000};
  localparam logic [15:0] SATURATE_FROM [3] = '{16'hFFFE, 16'hFFFF, 16'h7FFF};
  localparam logic [15:0] DOUBLE_FROM [4]   = '{16'hFFFE, 16'hFFFF, 16'hFFFD, 16'hFFFC};
  localparam int          RESET_POINTS [4]  = '{1, 4, 9, 30};
  localparam string       COUNTER_NAMES [4] = '{"CNT_CORRECTABLE", "CNT_UNCORRECTABLE",
                                                "CNT_AXI_ERROR", "CNT_MISMATCH"};

  // A counter write accepted at edge w holds from edge w + 4, with the store
  // buffer empty. An event taken at that edge is lost.
  localparam int WRITE_EDGES  = 4;
  localparam int SWEEP_FIRST  = -4;
  localparam int SWEEP_LAST   = 8;

  // Hold-off of a later store behind a 32-bit window store, in cycles
  localparam int HOLD_OFF_CYCLES = 4;

  logic [31:0] event_address;
  logic [31:0] error_load_address;
  logic [31:0] error_store_address;

  function automatic logic [5:0] counter_index(int counter);
    return CFG_CNT_CORRECTABLE + 6'(counter);
  endfunction

  function automatic request_t window_store(logic [5:0] index, logic [15:0] value);
    request_t request;
    request          = blank_request();
    request.write    = 1;
    request.uncached = 1;
    request.size     = 2'd2;
    request.address  = window_address(index);
    request.data     = 64'(value) << (32 * request.address[2]);
    return request;
  endfunction

  // Value after a write accepted at edge written, with the events recorded
  function automatic int count_after(int value, longint unsigned written,
                                     int events [longint unsigned]);
    foreach (events[taken]) begin
      if (taken > written + WRITE_EDGES) begin
        value = (value + events[taken] > 'hFFFF) ? 'hFFFF : value + events[taken];
      end
    end
    return value;
  endfunction

  function automatic bit lands_on_event(longint unsigned written, int events [longint unsigned]);
    return events.exists(written + WRITE_EDGES);
  endfunction

  // Every register is read back and compared with the reference
  task automatic check_window(string what);
    int failed;
    failed = failures;
    foreach (WINDOW_REGISTERS[position]) begin
      push_load(window_address(WINDOW_REGISTERS[position]), 2'd2, 1'(position % 2));
    end
    wait_quiet(8);
    if (failures != failed) begin
      $display("  registers read back after %s", what);
    end
  endtask

  task automatic preset_window(logic [3:0] ways);
    write_register(CFG_WAY_DISABLE, 16'(ways));
    for (int counter = 0; counter < 4; counter++) begin
      write_register(counter_index(counter), PRESET_BASE + 16'(counter));
    end
    wait_quiet();
    check_window("the presets");
  endtask

  // Exactly one event of the counter's class
  task automatic cause_event(int counter, int serial);
    case (counter)
      0: begin
        push_load(event_address);
        wait_quiet(INSTALL_SETTLE);
        flip_data_all_ways(event_address, 64'h1 << (serial % 64));
        push_load(event_address);
        wait_quiet(INSTALL_SETTLE);
      end
      1: begin
        push_load(event_address);
        wait_quiet(INSTALL_SETTLE);
        flip_data_all_ways(event_address, 64'h3 << (serial % 63));
        push_load(event_address);
        wait_quiet(INSTALL_SETTLE);
      end
      2: begin
        push_load(error_load_address, 2'd3, 1);
        wait_quiet();
      end
      default: begin
        push_register_store(CFG_INJECT, 16'h0010 | 16'(serial % 16));
        wait_quiet();
        wait_cycles(16);
      end
    endcase
  endtask

  function automatic void set_counter(int counter, int value);
    reference_counters[counter] = 16'(value);
  endfunction

  // --------------------------------------------------------------------------
  // Timing through the ports
  // --------------------------------------------------------------------------
  // An uncached store behind nothing (0), a counter write (1), a 1-byte
  // counter store (2), an INJECT (3) or a WAY_DISABLE store that changes
  // nothing (4), accepted one edge earlier. The delay runs from its
  // acceptance to the first edge that samples AWVALID.
  task automatic store_behind(int kind, output int delay);
    int first;
    int second;
    int waited;
    wait_quiet(8);
    first  = new_label();
    second = new_label();
    case (kind)
      1: push_register_store(CFG_CNT_CORRECTABLE, 16'h0101, first);
      2: push_partial_store(CFG_CNT_CORRECTABLE, 2'd0, 0, PARTIAL_DATA, 1, first);
      3: push_register_store(CFG_INJECT, 16'h0015, first);
      4: push_register_store(CFG_WAY_DISABLE, 16'(reference_way_disable), first);
      default: begin
      end
    endcase
    push_store(UNCACHED_BASE + 32'hC00, 2'd3, 64'h0C0C_0000_0000_0C0C + 64'(kind), 1, second);
    wait_accept(second);
    if (kind != 0 && captured_accept[second] - captured_accept[first] != 1) begin
      fail($sformatf("uncached store accepted %0d edges behind window store kind %0d",
                     captured_accept[second] - captured_accept[first], kind));
    end
    waited = 0;
    while (axi_awvalid !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    delay = int'(cycle - captured_accept[second]);
    wait_quiet(8);
  endtask

  // A window load behind nothing (0), a counter write (1) or a 1-byte counter
  // store (2): edges from its acceptance to its answer
  task automatic load_behind(int kind, output int latency);
    int label;
    wait_quiet(8);
    label = new_label();
    case (kind)
      1: push_register_store(CFG_CNT_CORRECTABLE, 16'h0102);
      2: push_partial_store(CFG_CNT_CORRECTABLE, 2'd0, 0, PARTIAL_DATA);
      default: begin
      end
    endcase
    push_load(window_address(CFG_CNT_CORRECTABLE), 2'd2, 1, label);
    wait_label(label);
    latency = int'(captured_answer[label] - captured_accept[label]);
    wait_quiet(8);
  endtask

  task automatic measure_window_timing();
    int label;
    int delay [5];
    int latency [3];

    // INJECT with the buffer empty
    wait_quiet(8);
    label             = new_label();
    pair_error_seen   = 0;
    pair_error_cycles = 0;
    push_register_store(CFG_INJECT, 16'h0012, label);
    wait_accept(label);
    wait_cycles(24);
    set_counter(3, reference_counters[3] + 1);
    if (!pair_error_seen || pair_error_first - captured_accept[label] != INJECT_LATENCY ||
        pair_error_cycles != 1) begin
      fail($sformatf("INJECT showed on fcu_err after %0d edges for %0d cycles, expected %0d and 1",
                     pair_error_first - captured_accept[label], pair_error_cycles,
                     INJECT_LATENCY));
    end
    $display("window timing: INJECT accepted at edge 0 shows fcu_err %b at edge %0d",
             pair_error_code, pair_error_first - captured_accept[label]);
    check_window("an INJECT");

    // stores behind window stores
    for (int kind = 0; kind < 5; kind++) begin
      store_behind(kind, delay[kind]);
    end
    set_counter(0, 16'h0101);
    set_counter(3, reference_counters[3] + 1);
    $display("window timing: uncached store to AWVALID %0d edges alone, %0d behind a counter write, %0d behind a 1-byte store, %0d behind an INJECT, %0d behind a WAY_DISABLE store",
             delay[0], delay[1], delay[2], delay[3], delay[4]);
    if (delay[1] != delay[0] + HOLD_OFF_CYCLES || delay[3] != delay[0] + HOLD_OFF_CYCLES) begin
      fail($sformatf("a store behind a 32-bit window store waited %0d and %0d edges, expected %0d",
                     delay[1], delay[3], delay[0] + HOLD_OFF_CYCLES));
    end
    if (delay[2] != delay[0]) begin
      fail($sformatf("a store behind a 1-byte window store waited %0d edges, expected %0d",
                     delay[2], delay[0]));
    end
    check_window("stores behind window stores");

    // window loads behind window stores
    for (int kind = 0; kind < 3; kind++) begin
      load_behind(kind, latency[kind]);
      if (kind == 1) begin
        set_counter(0, 16'h0102);
      end
    end
    $display("window timing: window load answered after %0d edges alone, %0d behind a counter write, %0d behind a 1-byte store",
             latency[0], latency[1], latency[2]);
    check_window("loads behind window stores");
  endtask

  // --------------------------------------------------------------------------
  // Stores of other sizes than four bytes
  // --------------------------------------------------------------------------
  task automatic window_sizes_alone();
    logic [1:0] size;
    logic [5:0] index;

    preset_window(4'h5);
    pair_error_seen = 0;
    foreach (WINDOW_REGISTERS[position]) begin
      index = WINDOW_REGISTERS[position];
      foreach (PARTIAL_SIZES[choice]) begin
        size = PARTIAL_SIZES[choice];
        for (int offset = 0; offset < (size == 2'd3 ? 1 : 4); offset += (size == 2'd1 ? 2 : 1)) begin
          push_partial_store(index, size, offset, PARTIAL_DATA, 1'(offset % 2));
          wait_quiet(8);
          check_window($sformatf("a %0d-byte store at byte %0d of register %02h", 1 << size,
                                 offset, index));
        end
      end
    end
    if (pair_error_seen) begin
      fail("stores of 1, 2 or 8 bytes to the window showed the error code");
    end
  endtask

  task automatic window_sizes_in_traffic();
    traffic_t traffic;
    traffic.tag_base         = WINDOW_TAG;
    traffic.tags             = 8;
    traffic.hot_tags         = 0;
    traffic.hot_percent      = 0;
    traffic.set_base         = 8;
    traffic.sets             = 4;
    traffic.store_percent    = 40;
    traffic.uncached_percent = 10;
    traffic.window_percent   = 30;
    traffic.idle_percent     = 10;
    traffic.max_idle         = 3;
    pair_error_seen = 0;
    push_random(500, traffic);
    wait_quiet(16, 60000);
    check_window("window stores among traffic");
    if (pair_error_seen) begin
      fail("window stores among traffic showed the error code");
    end
  endtask

  // A 1-byte WAY_DISABLE store, nine stores and a window load, once with AW
  // held so that the buffer fills
  task automatic window_store_queue();
    int label;
    for (int pass = 0; pass < 2; pass++) begin
      label   = new_label();
      hold_aw = 1'(pass);
      push_partial_store(CFG_WAY_DISABLE, 2'd0, 0, PARTIAL_DATA);
      for (int store = 0; store < 9; store++) begin
        case (store % 3)
          0: push_store(cache_address(WINDOW_TAG, 20, store), 2'd3, {$urandom(), $urandom()});
          1: push_store(UNCACHED_BASE + 32'h900 + 32'(8 * store), 2'd3, {$urandom(), $urandom()}, 1);
          default: push_register_store(counter_index(store % 4), 16'h0A00 + 16'(store));
        endcase
      end
      push_load(window_address(CFG_WAY_DISABLE), 2'd2, 1, label);
      if (pass == 1) begin
        wait_cycles(40);
        hold_aw = 0;
      end
      wait_label(label, 2000);
      wait_quiet();
      check_window("a 1-byte WAY_DISABLE store, nine stores and a window load");
    end
  endtask

  // --------------------------------------------------------------------------
  // Window store order
  // --------------------------------------------------------------------------
  task automatic inject_then_write();
    int          first;
    int          second;
    int          spacing;
    bit          spaced [7];
    logic [15:0] value;

    for (int distance = 1; distance <= 6; distance++) begin
      wait_quiet(8);
      value             = 16'h0C00 + 16'(distance);
      first             = new_label();
      second            = new_label();
      pair_error_seen   = 0;
      pair_error_cycles = 0;
      push_register_store(CFG_INJECT, 16'h0010 | 16'(distance), first);
      if (distance > 1) begin
        push_idle(distance - 1);
      end
      push_register_store(CFG_CNT_MISMATCH, value, second);
      wait_accept(second);
      wait_quiet(8);
      wait_cycles(16);
      spacing = int'(captured_accept[second] - captured_accept[first]);
      if (spacing >= 1 && spacing <= 6) begin
        spaced[spacing] = 1;
      end
      if (!pair_error_seen || pair_error_first - captured_accept[first] != INJECT_LATENCY) begin
        fail($sformatf("INJECT with a write %0d edges behind showed after %0d edges", spacing,
                       pair_error_first - captured_accept[first]));
      end
      check_window($sformatf("an INJECT and a write of CNT_MISMATCH %0d edges apart", spacing));
    end
    for (int distance = 1; distance <= 6; distance++) begin
      if (!spaced[distance]) begin
        fail($sformatf("no INJECT and CNT_MISMATCH write %0d edges apart", distance));
      end
    end

    // a write ahead of an injection keeps the count
    wait_quiet(8);
    push_register_store(CFG_CNT_MISMATCH, 16'h0D00);
    push_register_store(CFG_INJECT, 16'h0019);
    wait_quiet();
    wait_cycles(16);
    set_counter(3, 16'h0D01);
    check_window("a write of CNT_MISMATCH and an INJECT");
  endtask

  // An uncached store answered with SLVERR, and a preset of CNT_AXI_ERROR
  // behind it, over the B latency
  task automatic error_store_then_preset();
    int          first;
    int          second;
    int          expected;
    logic [31:0] address;
    logic [15:0] value;

    address = UNCACHED_BASE + 32'hA00;
    write_response_word[word_of(address)] = AXI_SLVERR;
    for (int latency = 1; latency <= 8; latency++) begin
      wait_quiet(8);
      b_latency_min = latency;
      b_latency_max = latency;
      value         = 16'h0E00 + 16'(latency);
      first         = new_label();
      second        = new_label();
      axi_events.delete();
      record_events = 1;
      push_store(address, 2'd2, 64'(latency), 1, first);
      push_register_store(CFG_CNT_AXI_ERROR, value, second);
      wait_quiet();
      record_events = 0;
      expected = count_after(int'(value), captured_accept[second], axi_events);
      if (expected != int'(value) + 1) begin
        fail($sformatf("B latency %0d: the SLVERR store counts before the preset %0d edges behind it",
                       latency, captured_accept[second] - captured_accept[first]));
      end
      set_counter(2, expected);
      check_window($sformatf("an uncached store with SLVERR and a preset, B latency %0d", latency));
    end
    write_response_word.delete();
    default_memory_timing();
  endtask

  // --------------------------------------------------------------------------
  // Counter load and saturation
  // --------------------------------------------------------------------------
  task automatic counter_presets();
    for (int counter = 0; counter < 4; counter++) begin
      foreach (PRESETS[position]) begin
        write_register(counter_index(counter), PRESETS[position]);
        wait_quiet(8);
        check_window($sformatf("a write of %04h to %s", PRESETS[position], COUNTER_NAMES[counter]));
      end
    end
  endtask

  task automatic counter_saturation();
    int serial;
    serial = 0;
    for (int counter = 0; counter < 4; counter++) begin
      foreach (SATURATE_FROM[position]) begin
        write_register(counter_index(counter), SATURATE_FROM[position]);
        wait_quiet(8);
        for (int step = 0; step < 2; step++) begin
          serial++;
          cause_event(counter, serial);
          set_counter(counter, (reference_counters[counter] == 16'hFFFF) ? 'hFFFF :
                               int'(reference_counters[counter]) + 1);
          check_window($sformatf("event %0d on %s from %04h", step + 1, COUNTER_NAMES[counter],
                                 SATURATE_FROM[position]));
        end
      end
    end
  endtask

  // An R and a B error in one cycle: the R latency is swept until they meet,
  // and the pair then lands on counts near the top
  task automatic double_axi_errors();
    int found;
    int doubles_before;

    write_response_word[word_of(error_store_address)] = AXI_SLVERR;
    b_latency_min = 4;
    b_latency_max = 4;
    found         = -1;
    for (int latency = 1; latency <= 12 && found < 0; latency++) begin
      r_latency_min  = latency;
      r_latency_max  = latency;
      doubles_before = double_errors;
      write_register(CFG_CNT_AXI_ERROR, 16'h0100);
      wait_quiet(8);
      record_events = 1;
      push_store(error_store_address, 2'd3, 64'(latency));
      push_load(error_load_address, 2'd3, 1);
      wait_quiet();
      record_events = 0;
      set_counter(2, 'h0102);
      check_window($sformatf("an R and a B error, R latency %0d", latency));
      if (double_errors > doubles_before) begin
        found = latency;
      end
    end
    if (found < 0) begin
      fail("no R latency gave an R and a B error in one cycle");
    end else begin
      $display("window: R latency %0d gives an R and a B error in one cycle", found);
      foreach (DOUBLE_FROM[position]) begin
        doubles_before = double_errors;
        write_register(CFG_CNT_AXI_ERROR, DOUBLE_FROM[position]);
        wait_quiet(8);
        record_events = 1;
        push_store(error_store_address, 2'd3, 64'(position));
        push_load(error_load_address, 2'd3, 1);
        wait_quiet();
        record_events = 0;
        if (double_errors == doubles_before) begin
          fail($sformatf("R and B errors from %04h came in different cycles", DOUBLE_FROM[position]));
        end
        set_counter(2, (int'(DOUBLE_FROM[position]) + 2 > 'hFFFF) ? 'hFFFF :
                       int'(DOUBLE_FROM[position]) + 2);
        check_window($sformatf("an R and a B error in one cycle from %04h", DOUBLE_FROM[position]));
      end
    end
    write_response_word.delete();
    default_memory_timing();
  endtask

  // --------------------------------------------------------------------------
  // A counter write and an event in one cycle
  // --------------------------------------------------------------------------
  // The event's request and the write are accepted distance edges apart
  // (the write first when negative).
  task automatic place_pair(request_t event_request, request_t write_request, int distance,
                            output longint unsigned event_edge, output longint unsigned write_edge);
    longint base;
    base                     = longint'(cycle) + 4;
    event_request.label      = new_label();
    write_request.label      = new_label();
    event_request.not_before = base + (distance < 0 ? longint'(-distance) : 0);
    write_request.not_before = base + (distance < 0 ? 0 : longint'(distance));
    if (distance < 0) begin
      request_queue.push_back(write_request);
      request_queue.push_back(event_request);
    end else begin
      request_queue.push_back(event_request);
      request_queue.push_back(write_request);
    end
    wait_accept(event_request.label);
    wait_accept(write_request.label);
    event_edge = captured_accept[event_request.label];
    write_edge = captured_accept[write_request.label];
    if (longint'(write_edge) - longint'(event_edge) != longint'(distance)) begin
      fail($sformatf("write placed %0d edges from the event's request, not %0d",
                     longint'(write_edge) - longint'(event_edge), distance));
    end
  endtask

  // Counters whose events the ports show: the expected value follows from
  // the recorded events, and one distance must put the write on an event.
  task automatic sweep_timed(int counter);
    request_t        event_request;
    request_t        write_request;
    longint unsigned event_edge;
    longint unsigned write_edge;
    int              expected;
    int              lost;
    int              value;

    lost          = 0;
    r_latency_min = 1;
    r_latency_max = 1;
    if (counter == 3) begin
      lockstep_check     = 0;
      pair_error_allowed = 1;
      push_load(event_address);
      wait_quiet(INSTALL_SETTLE);
    end
    for (int distance = SWEEP_FIRST; distance <= SWEEP_LAST; distance++) begin
      if (distance == 0) begin
        continue;
      end
      event_request = blank_request();
      if (counter == 2) begin
        event_request.address  = error_load_address;
        event_request.uncached = 1;
      end else begin
        event_request.address         = event_address;
        event_request.diverge         = 1;
        event_request.checker_address = event_address;
        event_request.checker_id_flip = 3'd2;
      end
      value         = 'h0500 + 16 * counter + distance - SWEEP_FIRST;
      write_request = window_store(counter_index(counter), 16'(value));
      wait_quiet(8);
      axi_events.delete();
      mismatch_events.delete();
      record_events = 1;
      place_pair(event_request, write_request, distance, event_edge, write_edge);
      wait_quiet();
      wait_cycles(8);
      record_events = 0;
      expected = count_after(value, write_edge, counter == 2 ? axi_events : mismatch_events);
      if (lands_on_event(write_edge, counter == 2 ? axi_events : mismatch_events)) begin
        lost++;
        $display("window: %s takes the event at edge %0d after its request, and a write accepted at edge %0d lands on it",
                 COUNTER_NAMES[counter], write_edge + WRITE_EDGES - event_edge, distance);
      end
      set_counter(counter, expected);
      check_window($sformatf("a write of %s %0d edges from an event", COUNTER_NAMES[counter],
                             distance));
    end
    if (lost != 1) begin
      fail($sformatf("%s: %0d distances put the write on the event, expected 1",
                     COUNTER_NAMES[counter], lost));
    end
    lockstep_check     = 1;
    pair_error_allowed = 0;
    default_memory_timing();
  endtask

  // Array error events do not show at the ports. A hitting load's event
  // comes in the cycle in which a write accepted one edge behind the load
  // lands, so earlier writes take the event and later ones lose it.
  task automatic sweep_array(int counter);
    request_t        event_request;
    request_t        write_request;
    longint unsigned event_edge;
    longint unsigned write_edge;
    int              value;
    int              now;
    int              added [$];
    string           pattern;

    for (int distance = SWEEP_FIRST; distance <= SWEEP_LAST; distance++) begin
      if (distance == 0) begin
        continue;
      end
      push_load(event_address);
      wait_quiet(INSTALL_SETTLE);
      flip_data_all_ways(event_address, (counter == 0 ? 64'h1 : 64'h3) << (distance + 8));
      event_request         = blank_request();
      event_request.address = event_address;
      value                 = 'h0700 + 16 * counter + distance - SWEEP_FIRST;
      write_request         = window_store(counter_index(counter), 16'(value));
      place_pair(event_request, write_request, distance, event_edge, write_edge);
      wait_quiet(INSTALL_SETTLE);
      counters_exact = 0;
      read_register(counter_index(counter), now);
      counters_exact = 1;
      set_counter(counter, now);
      added.push_back(now - value);
      pattern = {pattern, $sformatf(" %0d", now - value)};
    end
    $display("window: %s write from %0d to %0d edges after the event's request adds%s",
             COUNTER_NAMES[counter], SWEEP_FIRST, SWEEP_LAST, pattern);
    foreach (added[position]) begin
      if ((added[position] != 0 && added[position] != 1) ||
          (position > 0 && added[position] > added[position - 1])) begin
        fail($sformatf("%s: a write and an event in a sweep added%s", COUNTER_NAMES[counter],
                       pattern));
        break;
      end
    end
    if (added[-SWEEP_FIRST - 1] != 1 || added[-SWEEP_FIRST] != 0) begin
      fail($sformatf("%s: a write one edge ahead of the load should take its event, one edge behind lose it (added%s)",
                     COUNTER_NAMES[counter], pattern));
    end
    check_window($sformatf("the sweep of %s", COUNTER_NAMES[counter]));
  endtask

  // --------------------------------------------------------------------------
  // Reset among window stores
  // --------------------------------------------------------------------------
  task automatic window_reset();
    int first;
    int second;
    foreach (RESET_POINTS[round]) begin
      preset_window(4'h0);
      first = new_label();
      push_register_store(CFG_INJECT, 16'h0017, first);
      push_register_store(CFG_CNT_MISMATCH, 16'h0F00);
      push_register_store(CFG_CNT_CORRECTABLE, 16'h0F01);
      push_register_store(CFG_WAY_DISABLE, 16'h000C);
      push_store(UNCACHED_BASE + 32'hD00, 2'd3, 64'h0D0D_0D0D_0000_0000 + 64'(round), 1);
      push_register_store(CFG_CNT_AXI_ERROR, 16'h0F02);
      push_partial_store(CFG_CNT_UNCORRECTABLE, 2'd1, 0, PARTIAL_DATA);
      push_register_store(CFG_CNT_UNCORRECTABLE, 16'h0F03);
      wait_accept(first);
      wait_cycles(RESET_POINTS[round]);
      reset_all(4 + round);
      check_window($sformatf("a reset %0d cycles into window stores", RESET_POINTS[round]));

      // the window works as after power-up
      first             = new_label();
      second            = new_label();
      pair_error_seen   = 0;
      push_register_store(CFG_INJECT, 16'h0014, first);
      push_register_store(CFG_CNT_MISMATCH, 16'h0042, second);
      wait_accept(second);
      wait_quiet(8);
      wait_cycles(16);
      if (!pair_error_seen || pair_error_first - captured_accept[first] != INJECT_LATENCY) begin
        fail("INJECT after a reset among window stores did not show on time");
      end
      check_window("an INJECT and a write after the reset");
      push_load(event_address);
      wait_quiet(INSTALL_SETTLE);
    end
  endtask

  task automatic test_window();
    reset_all();
    counters_exact      = 1;
    event_address       = cache_address(WINDOW_TAG, 1, 2);
    error_load_address  = UNCACHED_BASE + 32'hB40;
    error_store_address = cache_address(WINDOW_TAG + 1, 30, 0);
    read_error_line[line_of(error_load_address)] = 1;
    push_load(event_address);
    wait_quiet(INSTALL_SETTLE);
    check_window("reset");

    measure_window_timing();
    window_sizes_alone();
    window_sizes_in_traffic();
    window_store_queue();
    inject_then_write();
    error_store_then_preset();
    counter_presets();
    counter_saturation();
    double_axi_errors();
    for (int counter = 0; counter < 4; counter++) begin
      if (counter >= 2) begin
        sweep_timed(counter);
      end else begin
        sweep_array(counter);
      end
    end
    window_reset();
    read_error_line.delete();
  endtask

  task automatic finish_run();
    wait_quiet(16, 5000);
    compare_memories();
    $display("loads %0d, stores %0d, AXI read bursts %0d, beats %0d (%0d with an error), writes %0d (%0d with an error), cycles %0d",
             stat_loads, stat_stores, stat_read_bursts, stat_read_beats, stat_read_errors,
             stat_writes, stat_write_errors, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  function automatic void compare_memories();
    foreach (reference_memory[word]) begin
      if (slave_read(word) !== reference_memory[word]) begin
        fail($sformatf("memory word %08h holds %016h, the stores give %016h", {word, 3'b000},
                       slave_read(word), reference_memory[word]));
      end
    end
    foreach (slave_memory[word]) begin
      if (!reference_memory.exists(word) && slave_memory[word] !== initial_word(word)) begin
        fail($sformatf("memory word %08h written to %016h with no store", {word, 3'b000},
                       slave_memory[word]));
      end
    end
  endfunction

endmodule
