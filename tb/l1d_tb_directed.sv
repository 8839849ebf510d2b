// ============================================================================
// l1d_tb_directed.sv : directed shortest-reset and store burst runs
// ============================================================================

module l1d_tb_directed;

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

  // Checker core: the master core's requests two cycles later. The stages are
  // never cleared, because the checker core's reset is delayed alike.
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

  // ==========================================================================
  // Clock, cycle count and watchdog
  // ==========================================================================
  real    period_ns;
  longint watchdog_cycles = 20_000;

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

  function automatic void abort_run();
    $display("BENCH FAIL: %0d checks failed, run stopped", failures);
    $fatal(1, "BENCH FAIL");
  endfunction

  // ==========================================================================
  // Port samples
  // ==========================================================================
  // Cycle n is the cycle that follows edge n, where edge n is the edge whose
  // processes read cycle == n. Outputs are sampled on the falling edge.
  typedef struct packed {
    logic        rst_n;
    logic        mst_req_ready;
    logic        chk_req_ready;
    logic        mst_rsp_valid;
    logic [67:0] mst_rsp_payload;
    logic        chk_rsp_valid;
    logic [67:0] chk_rsp_payload;
    logic        arvalid;
    logic        awvalid;
    logic        wvalid;
    logic        rready;
    logic        bready;
    logic        ar_payload_zero;
    logic        aw_payload_zero;
    logic        w_payload_zero;
    logic [1:0]  fcu_err;
  } sample_t;

  sample_t samples [longint];
  logic    edge_rst_n [longint];

  always @(posedge clk) begin
    edge_rst_n[longint'(cycle)] = rst_n;
  end

  always @(negedge clk) begin
    sample_t sample;
    sample.rst_n           = rst_n;
    sample.mst_req_ready   = mst_req_ready;
    sample.chk_req_ready   = chk_req_ready;
    sample.mst_rsp_valid   = mst_rsp_valid;
    sample.mst_rsp_payload = {mst_rsp_id, mst_rsp_error, mst_rsp_rdata};
    sample.chk_rsp_valid   = chk_rsp_valid;
    sample.chk_rsp_payload = {chk_rsp_id, chk_rsp_error, chk_rsp_rdata};
    sample.arvalid         = axi_arvalid;
    sample.awvalid         = axi_awvalid;
    sample.wvalid          = axi_wvalid;
    sample.rready          = axi_rready;
    sample.bready          = axi_bready;
    sample.ar_payload_zero = ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} === '0);
    sample.aw_payload_zero = ({axi_awaddr, axi_awsize} === '0);
    sample.w_payload_zero  = ({axi_wdata, axi_wstrb} === '0);
    sample.fcu_err         = fcu_err;
    samples[longint'(cycle) - 1] = sample;
  end

  function automatic bit healthy(logic [1:0] pair);
    return pair === 2'b01 || pair === 2'b10;
  endfunction

  // --------------------------------------------------------------------------
  // Running checks between resets
  // --------------------------------------------------------------------------
  // Both stay off from just before rst_n falls until the reset has been judged
  // cycle by cycle from the samples.
  bit fcu_watch      = 0;
  bit lockstep_watch = 0;

  always @(negedge clk) begin
    longint now;
    now = longint'(cycle) - 1;
    if (fcu_watch && !healthy(fcu_err)) begin
      fail($sformatf("fcu_err %b in cycle %0d outside reset", fcu_err, now));
    end
    if (lockstep_watch && samples.exists(now - 2)) begin
      if (chk_req_ready !== samples[now - 2].mst_req_ready ||
          {chk_rsp_valid, chk_rsp_id, chk_rsp_error, chk_rsp_rdata} !==
          {samples[now - 2].mst_rsp_valid, samples[now - 2].mst_rsp_payload}) begin
        fail($sformatf("cycle %0d: chk ready %b rsp %b %h differ from the master's two cycles earlier (%b %b %h)",
                       now, chk_req_ready, chk_rsp_valid, {chk_rsp_id, chk_rsp_error, chk_rsp_rdata},
                       samples[now - 2].mst_req_ready, samples[now - 2].mst_rsp_valid,
                       samples[now - 2].mst_rsp_payload));
      end
    end
    if (lockstep_watch) begin
      if (!mst_rsp_valid && {mst_rsp_id, mst_rsp_error, mst_rsp_rdata} !== '0) begin
        fail($sformatf("cycle %0d: mst response payload not zero while rsp_valid is low", now));
      end
      if (!chk_rsp_valid && {chk_rsp_id, chk_rsp_error, chk_rsp_rdata} !== '0) begin
        fail($sformatf("cycle %0d: chk response payload not zero while rsp_valid is low", now));
      end
      if ((!axi_arvalid && {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} !== '0) ||
          (!axi_awvalid && {axi_awaddr, axi_awsize} !== '0) ||
          (!axi_wvalid && {axi_wdata, axi_wstrb} !== '0)) begin
        fail($sformatf("cycle %0d: AXI payload not zero while its valid is low", now));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Handshakes at the ports
  // --------------------------------------------------------------------------
  typedef struct {
    longint unsigned edge_number;
    logic [31:0]     address;
    logic [2:0]      size;
    logic [63:0]     data;
    logic [7:0]      strobe;
  } beat_t;

  beat_t address_beats [$];
  beat_t data_beats [$];

  int reads_open      = 0;
  int writes_open     = 0;
  int chk_loads_open  = 0;

  longint unsigned chk_accepts [$];
  longint unsigned chk_answers [$];
  logic [67:0]     chk_answer_payloads [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      reads_open     = 0;
      writes_open    = 0;
      chk_loads_open = 0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        reads_open++;
      end
      if (axi_rvalid && axi_rready && axi_rlast) begin
        reads_open--;
      end
      if (axi_awvalid && axi_awready) begin
        writes_open++;
        address_beats.push_back('{edge_number: cycle, address: axi_awaddr, size: axi_awsize,
                                  data: '0, strobe: '0});
      end
      if (axi_wvalid && axi_wready) begin
        data_beats.push_back('{edge_number: cycle, address: '0, size: '0, data: axi_wdata,
                               strobe: axi_wstrb});
      end
      if (axi_bvalid && axi_bready) begin
        writes_open--;
      end
    end

    // The checker port lags by two cycles, so its view of the reset does too.
    if (checker_stage[1].valid && chk_req_ready) begin
      chk_accepts.push_back(cycle);
      if (!checker_stage[1].write) begin
        chk_loads_open++;
      end
    end
    if (chk_rsp_valid) begin
      chk_answers.push_back(cycle);
      chk_answer_payloads.push_back({chk_rsp_id, chk_rsp_error, chk_rsp_rdata});
      if (chk_loads_open > 0) begin
        chk_loads_open--;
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
                                    bit uncached = 0, int label = -1);
    request_t request;
    request          = blank_request();
    request.address  = address;
    request.size     = size;
    request.uncached = uncached;
    request.label    = label;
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
  task automatic wait_quiet(int settle = 16, int limit = 8000);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < settle && waited < limit) begin
      @(negedge clk);
      waited++;
      if (request_queue.size() == 0 && !mst_req_valid && loads_outstanding() == 0 &&
          stores_outstanding() == 0 && chk_loads_open == 0 && !axi_arvalid && !axi_rvalid &&
          !axi_awvalid && !axi_wvalid && !axi_bvalid) begin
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

  function automatic void compare_memories();
    foreach (reference_memory[word]) begin
      if (slave_read(word) !== reference_memory[word]) begin
        fail($sformatf("memory word %08h holds %016h, the stores give %016h", {word, 3'b000},
                       slave_read(word), reference_memory[word]));
      end
    end
  endfunction

  // ==========================================================================
  // Memory timing
  // ==========================================================================
  function automatic void quick_memory();
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    r_latency_min    = 3;
    r_latency_max    = 10;
    r_gap_percent    = 0;
    b_latency_min    = 2;
    b_latency_max    = 8;
  endfunction

  // Slow enough that fills and writes pile up on the interconnect
  function automatic void slow_memory();
    ar_ready_percent = 60;
    aw_ready_percent = 60;
    w_ready_percent  = 50;
    r_latency_min    = 10;
    r_latency_max    = 40;
    r_gap_percent    = 20;
    b_latency_min    = 5;
    b_latency_max    = 40;
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================
  localparam int          TRAFFIC_TAG  = 'h5100;
  localparam logic [31:0] TRAFFIC_IO   = UNCACHED_BASE + 32'h300;

  function automatic logic [31:0] align(logic [31:0] address, logic [1:0] size);
    case (size)
      2'd1:    address[0]   = 1'b0;
      2'd2:    address[1:0] = 2'b00;
      2'd3:    address[2:0] = 3'b000;
      default: begin
      end
    endcase
    return address;
  endfunction

  function automatic void push_traffic(int count);
    for (int index = 0; index < count; index++) begin
      request_t    request;
      int          kind;
      logic [31:0] address;
      request = blank_request();
      kind    = int'($urandom_range(99, 0));
      request.size = 2'($urandom_range(3, 0));
      address = cache_address(TRAFFIC_TAG + int'($urandom_range(5, 0)), int'($urandom_range(7, 0)),
                              int'($urandom_range(7, 0)));
      address[2:0] = 3'($urandom_range(7, 0));
      if (kind < 12) begin
        request.uncached = 1;
        address          = TRAFFIC_IO + 32'(8 * $urandom_range(15, 0)) + 32'(address[2:0]);
      end
      request.address = align(address, request.size);
      request.write   = (kind % 3 == 0);
      if (request.write) begin
        request.data         = {$urandom, $urandom};
        request.unique_bytes = 1;
      end
      request_queue.push_back(request);
    end
  endfunction

  // ==========================================================================
  // Reset pulses
  // ==========================================================================
  localparam int MASTER_EXIT_EDGE  = 1;
  localparam int CHECKER_EXIT_EDGE = 3;
  localparam int HEALTHY_EDGE      = 4;
  localparam int MST_READY_EDGE    = 259;
  localparam int CHK_READY_EDGE    = 261;
  localparam int MST_ACCEPT_EDGE   = 260;
  localparam int CHECKER_DELAY     = 2;
  localparam int ENTRY_LIMIT       = 3;
  localparam int JUDGE_EDGE        = 300;

  longint unsigned fall_cycle;
  longint unsigned release_cycle;

  // rst_n changes on falling edges only, so a pulse of low_cycles cycles is
  // sampled low by exactly low_cycles rising edges. A load for first_address,
  // queued while rst_n is low, waits at the port through the tag walk.
  task automatic pulse_reset(int low_cycles, int first_label, logic [31:0] first_address);
    fcu_watch      = 0;
    lockstep_watch = 0;
    @(negedge clk);
    fall_cycle = cycle;
    rst_n      = 1'b0;
    drop_traffic();
    wait_cycles(low_cycles);
    if (first_label >= 0) begin
      push_load(first_address, 2'd3, 0, first_label);
    end
    chk_accepts.delete();
    chk_answers.delete();
    chk_answer_payloads.delete();
    release_cycle = cycle;
    rst_n         = 1'b1;
  endtask

  task automatic power_up();
    quick_memory();
    pulse_reset(8, -1, '0);
    while (cycle < release_cycle + MST_READY_EDGE + 4) begin
      @(negedge clk);
    end
    if (mst_req_ready !== 1'b1) begin
      fail("mst_req_ready low after the power-up reset");
    end
    fcu_watch      = 1;
    lockstep_watch = 1;
  endtask

  // --------------------------------------------------------------------------
  // Judging one pulse from the samples
  // --------------------------------------------------------------------------
  // Edges are numbered from edge 0, the first edge that samples rst_n high.
  int failed_items = 0;

  function automatic sample_t at(longint edge_index);
    longint key;
    key = longint'(release_cycle) + edge_index;
    if (!samples.exists(key)) begin
      fail($sformatf("no sample of cycle %0d", edge_index));
      return '0;
    end
    return samples[key];
  endfunction

  function automatic void item(string run, string name, string expected, string got, bit ok);
    $display("CHECK %s %s: expected %s got %s %s", run, name, expected, got, ok ? "pass" : "FAIL");
    if (!ok) begin
      failed_items++;
      fail($sformatf("%s %s: expected %s got %s", run, name, expected, got));
    end
  endfunction

  function automatic string edge_text(longint value);
    return value == longint'(-9999) ? "none" : $sformatf("%0d", value);
  endfunction

  // rst_n as edge n samples it, then the outputs in cycle n. mst_rst is the
  // inverse of axi_rready, either_rst is an error code in cycle n + 1.
  function automatic void trace_line(longint edge_index);
    sample_t sample;
    sample_t next;
    logic    sampled;
    sample  = at(edge_index);
    next    = at(edge_index + 1);
    sampled = edge_rst_n.exists(longint'(release_cycle) + edge_index) ?
              edge_rst_n[longint'(release_cycle) + edge_index] : 1'bx;
    $display("TRACE %5d  %b      %b        %b           %b        %b        %b       %b       %b      %b",
             edge_index, sampled, !sample.rready, !healthy(next.fcu_err), sample.mst_req_ready,
             sample.chk_req_ready, sample.mst_rsp_valid, sample.chk_rsp_valid,
             sample.arvalid | sample.awvalid | sample.wvalid, sample.fcu_err);
  endfunction

  function automatic void print_trace(string run, longint first, longint last_low);
    $display("TRACE %s: cycle n follows edge n, edge 0 is the first to sample rst_n high", run);
    $display("TRACE  edge  rst_n  mst_rst  either_rst  mst_rdy  chk_rdy  mst_rsp chk_rsp  axi_v  fcu_err");
    for (longint index = first; index <= last_low; index++) begin
      trace_line(index);
    end
    $display("TRACE   ...");
    for (longint index = MST_READY_EDGE - 2; index <= CHK_READY_EDGE + 2; index++) begin
      trace_line(index);
    end
  endfunction

  task automatic judge_reset(string run, int low_cycles, int first_label, logic [63:0] first_data);
    longint first_edge;
    longint last_edge;
    longint master_entry;
    longint master_exit;
    longint checker_entry;
    longint mst_rise;
    longint chk_rise;
    longint healthy_from;
    longint violation;
    longint error_cycles;
    longint chk_accept;
    longint chk_answer;
    longint mst_accept;
    longint mst_answer;
    logic [67:0] chk_payload;
    bit      ok;
    sample_t sample;

    first_edge = longint'(fall_cycle) - longint'(release_cycle);
    if (first_edge != -longint'(low_cycles)) begin
      fail($sformatf("%s: rst_n sampled low by %0d edges, expected %0d", run, -first_edge, low_cycles));
    end
    while (cycle < release_cycle + JUDGE_EDGE) begin
      @(negedge clk);
    end
    wait_label(first_label);
    wait_cycles(CHECKER_DELAY + 2);
    last_edge = longint'(cycle) - 2 - longint'(release_cycle);

    // master copy, seen as axi_rready, which is 0 exactly in reset
    master_entry = -9999;
    master_exit  = -9999;
    for (longint index = first_edge - 1; index <= last_edge; index++) begin
      if (master_entry == -9999 && at(index).rready !== 1'b1) begin
        master_entry = index;
      end else if (master_entry != -9999 && master_exit == -9999 && at(index).rready === 1'b1) begin
        master_exit = index;
      end
    end
    item(run, "mst_reset_entry", $sformatf("edge %0d to %0d (at most %0d cycles after rst_n falls)",
         first_edge, first_edge + ENTRY_LIMIT - 1, ENTRY_LIMIT), edge_text(master_entry),
         master_entry >= first_edge && master_entry <= first_edge + ENTRY_LIMIT - 1);
    item(run, $sformatf("mst_reset_exit edge %0d", MASTER_EXIT_EDGE), $sformatf("%0d", MASTER_EXIT_EDGE),
         edge_text(master_exit), master_exit == MASTER_EXIT_EDGE);
    if (master_entry == -9999) begin
      master_entry = first_edge + 1;
    end

    // checker copy: its entry shows as chk_req_ready falling when it was high
    checker_entry = master_entry + CHECKER_DELAY;
    if (at(checker_entry - 1).chk_req_ready === 1'b1) begin
      longint seen;
      seen = -9999;
      for (longint index = first_edge; index <= checker_entry + 4; index++) begin
        if (seen == -9999 && at(index).chk_req_ready !== 1'b1) begin
          seen = index;
        end
      end
      item(run, "chk_reset_entry", $sformatf("edge %0d (mst entry + %0d)", checker_entry, CHECKER_DELAY),
           edge_text(seen), seen == checker_entry);
    end else begin
      $display("CHECK %s chk_reset_entry: expected edge %0d, not visible because chk_req_ready was already 0",
               run, checker_entry);
    end

    // req_ready through reset and tag walk, and its rise
    violation = -9999;
    for (longint index = master_entry; index < MST_READY_EDGE; index++) begin
      if (violation == -9999 && at(index).mst_req_ready !== 1'b0) begin
        violation = index;
      end
    end
    item(run, "mst_req_ready_low", $sformatf("0 in cycles %0d to %0d", master_entry, MST_READY_EDGE - 1),
         violation == -9999 ? "0 throughout" : $sformatf("%b in cycle %0d", at(violation).mst_req_ready, violation),
         violation == -9999);
    mst_rise = -9999;
    for (longint index = master_entry; index <= last_edge; index++) begin
      if (mst_rise == -9999 && at(index).mst_req_ready === 1'b1) begin
        mst_rise = index;
      end
    end
    item(run, $sformatf("mst_req_ready_rise edge %0d", MST_READY_EDGE), $sformatf("%0d", MST_READY_EDGE),
         edge_text(mst_rise), mst_rise == MST_READY_EDGE);

    violation = -9999;
    for (longint index = checker_entry; index < CHK_READY_EDGE; index++) begin
      if (violation == -9999 && at(index).chk_req_ready !== 1'b0) begin
        violation = index;
      end
    end
    item(run, "chk_req_ready_low", $sformatf("0 in cycles %0d to %0d", checker_entry, CHK_READY_EDGE - 1),
         violation == -9999 ? "0 throughout" : $sformatf("%b in cycle %0d", at(violation).chk_req_ready, violation),
         violation == -9999);
    chk_rise = -9999;
    for (longint index = checker_entry; index <= last_edge; index++) begin
      if (chk_rise == -9999 && at(index).chk_req_ready === 1'b1) begin
        chk_rise = index;
      end
    end
    item(run, $sformatf("chk_req_ready_rise edge %0d", CHK_READY_EDGE), $sformatf("%0d", CHK_READY_EDGE),
         edge_text(chk_rise), chk_rise == CHK_READY_EDGE);

    // responses from the second cycle of each copy's reset
    violation = -9999;
    for (longint index = master_entry + 1; index < MASTER_EXIT_EDGE; index++) begin
      sample = at(index);
      if (violation == -9999 && {sample.mst_rsp_valid, sample.mst_rsp_payload} !== '0) begin
        violation = index;
      end
    end
    item(run, "mst_rsp_quiet_in_reset", $sformatf("valid and payload 0 in cycles %0d to %0d",
         master_entry + 1, MASTER_EXIT_EDGE - 1),
         violation == -9999 ? "0 throughout" : $sformatf("valid %b in cycle %0d", at(violation).mst_rsp_valid, violation),
         violation == -9999);
    violation = -9999;
    for (longint index = checker_entry + 1; index < CHECKER_EXIT_EDGE; index++) begin
      sample = at(index);
      if (violation == -9999 && {sample.chk_rsp_valid, sample.chk_rsp_payload} !== '0) begin
        violation = index;
      end
    end
    item(run, "chk_rsp_quiet_in_reset", $sformatf("valid and payload 0 in cycles %0d to %0d",
         checker_entry + 1, CHECKER_EXIT_EDGE - 1),
         violation == -9999 ? "0 throughout" : $sformatf("valid %b in cycle %0d", at(violation).chk_rsp_valid, violation),
         violation == -9999);

    // AXI outputs of the master copy, the only copy that drives them
    violation = -9999;
    for (longint index = master_entry; index < MASTER_EXIT_EDGE; index++) begin
      sample = at(index);
      if (violation == -9999 &&
          ({sample.arvalid, sample.awvalid, sample.wvalid, sample.rready, sample.bready} !== '0 ||
           !sample.ar_payload_zero || !sample.aw_payload_zero || !sample.w_payload_zero)) begin
        violation = index;
      end
    end
    item(run, "axi_quiet_in_reset", $sformatf("valids, readies and payloads 0 in cycles %0d to %0d",
         master_entry, MASTER_EXIT_EDGE - 1),
         violation == -9999 ? "0 throughout" : $sformatf("ar %b aw %b w %b r %b b %b in cycle %0d",
           at(violation).arvalid, at(violation).awvalid, at(violation).wvalid, at(violation).rready,
           at(violation).bready, violation),
         violation == -9999);
    violation = -9999;
    for (longint index = MASTER_EXIT_EDGE; index <= last_edge; index++) begin
      if (violation == -9999 && {at(index).rready, at(index).bready} !== 2'b11) begin
        violation = index;
      end
    end
    item(run, "axi_ready_out_of_reset", $sformatf("rready and bready 1 from cycle %0d", MASTER_EXIT_EDGE),
         violation == -9999 ? "1 throughout" : $sformatf("0 in cycle %0d", violation), violation == -9999);

    // error pair: the code after every edge with a copy in reset, else healthy
    violation = -9999;
    for (longint index = master_entry + 1; index < HEALTHY_EDGE; index++) begin
      if (violation == -9999 && at(index).fcu_err !== 2'b00) begin
        violation = index;
      end
    end
    item(run, "fcu_err_reset_code", $sformatf("00 in cycles %0d to %0d", master_entry + 1, HEALTHY_EDGE - 1),
         violation == -9999 ? "00 throughout" : $sformatf("%b in cycle %0d", at(violation).fcu_err, violation),
         violation == -9999);
    healthy_from = -9999;
    for (longint index = master_entry + 1; index <= last_edge; index++) begin
      if (healthy_from == -9999 && healthy(at(index).fcu_err)) begin
        healthy_from = index;
      end
    end
    item(run, $sformatf("fcu_err_healthy_from edge %0d", HEALTHY_EDGE), $sformatf("%0d", HEALTHY_EDGE),
         edge_text(healthy_from), healthy_from == HEALTHY_EDGE);
    error_cycles = 0;
    violation    = -9999;
    for (longint index = HEALTHY_EDGE; index <= last_edge; index++) begin
      if (!healthy(at(index).fcu_err)) begin
        error_cycles++;
        if (violation == -9999) begin
          violation = index;
        end
      end
    end
    for (longint index = first_edge - 2; index < master_entry; index++) begin
      if (!healthy(at(index).fcu_err)) begin
        error_cycles++;
        if (violation == -9999) begin
          violation = index;
        end
      end
    end
    item(run, "fcu_err_healthy_outside_reset", $sformatf("healthy in cycles %0d to %0d and %0d to %0d",
         first_edge - 2, master_entry - 1, HEALTHY_EDGE, last_edge),
         violation == -9999 ? "healthy" : $sformatf("%0d error cycles, first %0d", error_cycles, violation),
         violation == -9999);
    // The pair is registered, so it shows a copy's first reset cycle one cycle
    // late. That cycle is printed and not judged.
    $display("NOTE %s: fcu_err %b in cycle %0d, the master copy's first reset cycle, then %b", run,
             at(master_entry).fcu_err, master_entry, at(master_entry + 1).fcu_err);

    // first access at each port
    mst_accept = captured_accept.exists(first_label) ?
                 longint'(captured_accept[first_label]) - longint'(release_cycle) : -9999;
    mst_answer = captured_answer.exists(first_label) ?
                 longint'(captured_answer[first_label]) - longint'(release_cycle) : -9999;
    item(run, $sformatf("mst_first_accept edge %0d", MST_ACCEPT_EDGE), $sformatf("%0d", MST_ACCEPT_EDGE),
         edge_text(mst_accept), mst_accept == MST_ACCEPT_EDGE);
    ok = captured_data.exists(first_label) && captured_data[first_label] == first_data &&
         !captured_error[first_label];
    item(run, "mst_first_answer", $sformatf("data %016h", first_data),
         captured_data.exists(first_label) ?
           $sformatf("data %016h error %b at edge %0d", captured_data[first_label],
                     captured_error[first_label], mst_answer) : "no response", ok);

    chk_accept = chk_accepts.size() > 0 ? longint'(chk_accepts[0]) - longint'(release_cycle) : -9999;
    item(run, $sformatf("chk_first_accept edge %0d", MST_ACCEPT_EDGE + CHECKER_DELAY),
         $sformatf("%0d", MST_ACCEPT_EDGE + CHECKER_DELAY), edge_text(chk_accept),
         chk_accept == MST_ACCEPT_EDGE + CHECKER_DELAY);
    // The checker copy still answers older loads in its first reset cycle,
    // which can fall after the release.
    chk_answer  = -9999;
    chk_payload = '0;
    foreach (chk_answers[index]) begin
      if (chk_answer == -9999 && chk_accept != -9999 &&
          longint'(chk_answers[index]) - longint'(release_cycle) > chk_accept) begin
        chk_answer  = longint'(chk_answers[index]) - longint'(release_cycle);
        chk_payload = chk_answer_payloads[index];
      end
    end
    ok = chk_answer != -9999 && mst_answer != -9999 && chk_answer == mst_answer + CHECKER_DELAY &&
         chk_payload[63:0] == first_data && !chk_payload[64] &&
         chk_payload[67:65] == at(mst_answer - 1).mst_rsp_payload[67:65];
    item(run, "chk_first_answer", $sformatf("data %016h at edge %0d", first_data, mst_answer + CHECKER_DELAY),
         chk_answer != -9999 ? $sformatf("data %016h error %b at edge %0d", chk_payload[63:0],
                                            chk_payload[64], chk_answer) : "no response", ok);

    if (failed_items > 0) begin
      $display("RESULT %s: %0d items depart from the interface", run, failed_items);
    end else begin
      $display("RESULT %s: every item as the interface states", run);
    end
    print_trace(run, first_edge - 2, HEALTHY_EDGE + 1);
    fcu_watch      = 1;
    lockstep_watch = 1;
  endtask

  // --------------------------------------------------------------------------
  // Test: reset3
  // --------------------------------------------------------------------------
  task automatic reset_case(string run, int low_cycles, bit in_traffic);
    int          label;
    logic [31:0] address;
    logic [63:0] expected;
    int          waited;

    failed_items = 0;
    if (in_traffic) begin
      slow_memory();
      push_traffic(200);
      waited = 0;
      while (waited < 2000 && !(loads_outstanding() > 0 && chk_loads_open > 0 &&
                                stores_outstanding() > 0 && reads_open > 0 && writes_open > 0 &&
                                (axi_arvalid || axi_awvalid || axi_wvalid) && mst_req_valid)) begin
        @(negedge clk);
        waited++;
      end
      $display("%s: at the fall of rst_n, %0d mst loads and %0d chk loads in flight, %0d stores without B, %0d AXI reads and %0d writes open, arvalid %b awvalid %b wvalid %b, %0d requests queued",
               run, loads_outstanding(), chk_loads_open, stores_outstanding(), reads_open, writes_open,
               axi_arvalid, axi_awvalid, axi_wvalid, request_queue.size());
      if (loads_outstanding() == 0 || chk_loads_open == 0 || stores_outstanding() == 0 ||
          reads_open == 0 || writes_open == 0) begin
        fail($sformatf("%s: traffic not outstanding on both ports and AXI at the reset", run));
      end
    end else begin
      wait_quiet();
      $display("%s: block idle at the fall of rst_n, mst_req_ready %b chk_req_ready %b", run,
               mst_req_ready, chk_req_ready);
    end

    label   = new_label();
    address = cache_address(TRAFFIC_TAG + int'($urandom_range(5, 0)), int'($urandom_range(7, 0)),
                            int'($urandom_range(7, 0)));
    pulse_reset(low_cycles, label, address);
    quick_memory();
    expected = reference_read(word_of(address));
    judge_reset(run, low_cycles, label, expected);

    push_traffic(60);
    wait_quiet();
  endtask

  task automatic test_reset3();
    counters_exact = 1;
    power_up();
    push_traffic(40);
    wait_quiet();
    reset_case("reset3 idle", 3, 0);
    reset_case("reset3 traffic", 3, 1);
    reset_case("reset4 idle", 4, 0);
    reset_case("reset4 traffic", 4, 1);
  endtask

  // --------------------------------------------------------------------------
  // Test: store_burst
  // --------------------------------------------------------------------------
  localparam logic [31:0] BURST_BASE   = UNCACHED_BASE + 32'h900;
  localparam int          BURST_STORES = 8;
  localparam int          B_LATENCY    = 4;

  task automatic store_burst(string run, bit behind_window, output int cycles);
    int          labels [BURST_STORES];
    int          window_label;
    logic [63:0] data [BURST_STORES];
    longint      first_accept;
    longint      last_beat;
    int          waited;

    wait_quiet(8);
    address_beats.delete();
    data_beats.delete();
    window_label = new_label();
    if (behind_window) begin
      push_store(window_address(CFG_CNT_CORRECTABLE), 2'd2, 64'h0000_0000_0000_0101, 1,
                 window_label);
    end
    for (int index = 0; index < BURST_STORES; index++) begin
      labels[index] = new_label();
      data[index]   = {8'hB5, 8'(behind_window), 8'(index), 8'h3C, 32'h0F1E_2D4B ^ 32'(index * 32'h0101_0101)};
      push_store(BURST_BASE + 32'(8 * index), 2'd3, data[index], 1, labels[index]);
    end
    wait_accept(labels[BURST_STORES - 1]);
    waited = 0;
    while (data_beats.size() < BURST_STORES && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    wait_quiet(8);

    if (data_beats.size() != BURST_STORES || address_beats.size() != BURST_STORES) begin
      fail($sformatf("%s: %0d AW and %0d W beats, expected %0d each", run, address_beats.size(),
                     data_beats.size(), BURST_STORES));
      cycles = -1;
      return;
    end
    for (int index = 0; index < BURST_STORES; index++) begin
      if (address_beats[index].address != BURST_BASE + 32'(8 * index) || address_beats[index].size != 3'd3 ||
          data_beats[index].strobe != 8'hFF || data_beats[index].data != data[index]) begin
        fail($sformatf("%s: write %0d is addr %08h size %0d strb %02h data %016h, expected addr %08h size 3 strb ff data %016h",
                       run, index, address_beats[index].address, address_beats[index].size,
                       data_beats[index].strobe, data_beats[index].data, BURST_BASE + 32'(8 * index),
                       data[index]));
      end
    end
    first_accept = longint'(captured_accept[labels[0]]);
    last_beat    = longint'(data_beats[BURST_STORES - 1].edge_number);
    cycles       = int'(last_beat - first_accept);
    begin
      string accepts;
      string writes;
      accepts = "";
      writes  = "";
      for (int index = 0; index < BURST_STORES; index++) begin
        accepts = {accepts, $sformatf(" %0d", longint'(captured_accept[labels[index]]) - first_accept)};
        writes  = {writes, $sformatf(" %0d", longint'(data_beats[index].edge_number) - first_accept)};
      end
      $display("%s: edges from the first acceptance, stores accepted at%s, AW and W taken at%s",
               run, accepts, writes);
    end
    if (behind_window) begin
      $display("%s: window store accepted at edge %0d", run,
               longint'(captured_accept[window_label]) - first_accept);
      if (captured_accept[labels[0]] - captured_accept[window_label] != 1) begin
        fail($sformatf("%s: first store accepted %0d edges behind the window store, expected 1", run,
                       captured_accept[labels[0]] - captured_accept[window_label]));
      end
    end
  endtask

  task automatic test_store_burst();
    int plain;
    int behind;
    int label;

    counters_exact = 1;
    power_up();
    quick_memory();
    b_latency_min = B_LATENCY;
    b_latency_max = B_LATENCY;

    store_burst("store_burst plain", 0, plain);
    store_burst("store_burst behind a window store", 1, behind);
    $display("FIGURE store_burst_cycles %0d", plain);
    $display("FIGURE store_burst_after_window_cycles %0d", behind);
    if (plain <= 0 || behind < plain) begin
      fail($sformatf("store burst took %0d cycles behind a window store and %0d alone", behind, plain));
    end

    // the window store took effect
    label = new_label();
    push_load(window_address(CFG_CNT_CORRECTABLE), 2'd2, 1, label);
    wait_label(label);
    if (!captured_data.exists(label) || captured_data[label][15:0] != 16'h0101) begin
      fail("CNT_CORRECTABLE does not hold the window store's value");
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset3";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("laiwu_l1d directed testbench: test %s seed %0d", test_name, seed);

    case (test_name)
      "reset3":      test_reset3();
      "store_burst": test_store_burst();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    wait_quiet(16, 5000);
    compare_memories();
    $display("loads %0d, stores %0d, AXI read bursts %0d, writes %0d, cycles %0d", stat_loads,
             stat_stores, stat_read_bursts, stat_writes, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
      $fatal(1, "BENCH FAIL");
    end
  endtask

endmodule
