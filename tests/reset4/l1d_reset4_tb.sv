// ============================================================================
// l1d_reset4_tb.sv : no unknown control output after reset
// ============================================================================

module l1d_reset4_tb;

  localparam realtime PERIOD        = 1.25ns;
  localparam int      RESET_CYCLES  = 16;
  localparam int      IDLE_CYCLES   = 300;
  localparam int      ACCESS_LIMIT  = 400;
  localparam int      CHECKER_DELAY = 2;

  // Two synchronizer stages, the checker's two delay stages and the output registers come before
  // every control output is driven from reset, so checks start this many cycles after rst_n falls.
  localparam int      SETTLE_CYCLES = 8;

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        req_valid = 1'b0;
  logic        req_write = 1'b0;
  logic        req_uncached = 1'b0;
  logic [1:0]  req_size = '0;
  logic [2:0]  req_id = '0;
  logic [31:0] req_addr = '0;
  logic [63:0] req_wdata = '0;

  // the checker core issues the same requests two cycles later
  logic [CHECKER_DELAY-1:0]        chk_valid = '0;
  logic [CHECKER_DELAY-1:0]        chk_write = '0;
  logic [CHECKER_DELAY-1:0]        chk_uncached = '0;
  logic [CHECKER_DELAY-1:0][1:0]   chk_size = '0;
  logic [CHECKER_DELAY-1:0][2:0]   chk_id = '0;
  logic [CHECKER_DELAY-1:0][31:0]  chk_addr = '0;
  logic [CHECKER_DELAY-1:0][63:0]  chk_wdata = '0;

  always @(posedge clk) begin
    chk_valid    <= {chk_valid[0], req_valid};
    chk_write    <= {chk_write[0], req_write};
    chk_uncached <= {chk_uncached[0], req_uncached};
    chk_size     <= {chk_size[0], req_size};
    chk_id       <= {chk_id[0], req_id};
    chk_addr     <= {chk_addr[0], req_addr};
    chk_wdata    <= {chk_wdata[0], req_wdata};
  end

  logic        mst_req_ready;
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
  logic        axi_arready = 1'b1;
  logic [1:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid = 1'b0;
  logic        axi_rready;
  logic [1:0]  axi_rid = '0;
  logic [63:0] axi_rdata = '0;
  logic [1:0]  axi_rresp = '0;
  logic        axi_rlast = 1'b0;
  logic        axi_awvalid;
  logic        axi_awready = 1'b1;
  logic [31:0] axi_awaddr;
  logic [2:0]  axi_awsize;
  logic        axi_wvalid;
  logic        axi_wready = 1'b1;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_bvalid = 1'b0;
  logic        axi_bready;
  logic [1:0]  axi_bresp = '0;
  logic [1:0]  fcu_err;
  logic [15:0] scan_out;

  laiwu_l1d dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .mst_req_valid    (req_valid),
    .mst_req_ready    (mst_req_ready),
    .mst_req_write    (req_write),
    .mst_req_uncached (req_uncached),
    .mst_req_size     (req_size),
    .mst_req_id       (req_id),
    .mst_req_addr     (req_addr),
    .mst_req_wdata    (req_wdata),
    .mst_rsp_valid    (mst_rsp_valid),
    .mst_rsp_id       (mst_rsp_id),
    .mst_rsp_rdata    (mst_rsp_rdata),
    .mst_rsp_error    (mst_rsp_error),
    .chk_req_valid    (chk_valid[CHECKER_DELAY-1]),
    .chk_req_ready    (chk_req_ready),
    .chk_req_write    (chk_write[CHECKER_DELAY-1]),
    .chk_req_uncached (chk_uncached[CHECKER_DELAY-1]),
    .chk_req_size     (chk_size[CHECKER_DELAY-1]),
    .chk_req_id       (chk_id[CHECKER_DELAY-1]),
    .chk_req_addr     (chk_addr[CHECKER_DELAY-1]),
    .chk_req_wdata    (chk_wdata[CHECKER_DELAY-1]),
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

  // --------------------------------------------------------------------------
  // AXI memory
  // --------------------------------------------------------------------------
  // Reads are answered in order at full rate, critical word first within the wrapped line. Each
  // word holds its own address, so a response can be told from another.
  logic [1:0]  read_id      [$];
  logic [31:0] read_address [$];
  logic [7:0]  read_length  [$];
  int          beat = 0;
  int          writes = 0;

  function automatic logic [63:0] memory_word(logic [31:0] address);
    return {~address, address & 32'hFFFF_FFF8};
  endfunction

  function automatic logic [31:0] beat_address(logic [31:0] first, int number);
    return {first[31:6], 6'(first[5:0] + 6'(8 * number))};
  endfunction

  always @(posedge clk) begin
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_id.push_back(axi_arid);
      read_address.push_back(axi_araddr);
      read_length.push_back(axi_arlen);
    end

    if (axi_rvalid && axi_rready === 1'b1) begin
      if (axi_rlast) begin
        void'(read_id.pop_front());
        void'(read_address.pop_front());
        void'(read_length.pop_front());
        beat = 0;
      end else begin
        beat = beat + 1;
      end
    end

    if (read_id.size() != 0) begin
      axi_rvalid <= 1'b1;
      axi_rid    <= read_id[0];
      axi_rdata  <= memory_word(beat_address(read_address[0], beat));
      axi_rlast  <= (beat == int'(read_length[0]));
    end else begin
      axi_rvalid <= 1'b0;
      axi_rid    <= '0;
      axi_rdata  <= '0;
      axi_rlast  <= 1'b0;
    end

    // AW and W of a store come together, and B follows one cycle later
    if (axi_bvalid && axi_bready === 1'b1) begin
      writes = writes - 1;
    end
    if (axi_awvalid === 1'b1 && axi_wvalid === 1'b1) begin
      writes = writes + 1;
    end
    axi_bvalid <= (writes != 0);
  end

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  int unknown_cycles = 0;
  int first_unknown [string];
  int unknown_count [string];

  function automatic bit unknown(string name, logic [1:0] value);
    if (!$isunknown(value)) begin
      return 1'b0;
    end
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = cycle;
      unknown_count[name] = 0;
      $display("cycle %0d: %s unknown (%b)", cycle, name, value);
    end
    unknown_count[name]++;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    bit any;
    if (cycle >= SETTLE_CYCLES) begin
      any = 1'b0;
      any |= unknown("mst_req_ready", {1'b0, mst_req_ready});
      any |= unknown("chk_req_ready", {1'b0, chk_req_ready});
      any |= unknown("mst_rsp_valid", {1'b0, mst_rsp_valid});
      any |= unknown("chk_rsp_valid", {1'b0, chk_rsp_valid});
      any |= unknown("axi_arvalid", {1'b0, axi_arvalid});
      any |= unknown("axi_awvalid", {1'b0, axi_awvalid});
      any |= unknown("axi_wvalid", {1'b0, axi_wvalid});
      any |= unknown("axi_rready", {1'b0, axi_rready});
      any |= unknown("axi_bready", {1'b0, axi_bready});
      any |= unknown("fcu_err", fcu_err);
      if (any) begin
        unknown_cycles++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Master core
  // --------------------------------------------------------------------------
  int responses = 0;

  always @(posedge clk) begin
    if (mst_rsp_valid === 1'b1) begin
      responses <= responses + 1;
    end
  end

  task automatic access(input logic write, input logic uncached, input logic [1:0] size,
                        input logic [31:0] address, input logic [63:0] data);
    int start;
    int expected;
    expected = responses + (write ? 0 : 1);
    @(negedge clk);
    req_valid    = 1'b1;
    req_write    = write;
    req_uncached = uncached;
    req_size     = size;
    req_id       = 3'd1;
    req_addr     = address;
    req_wdata    = data;
    start = cycle;
    do begin
      @(posedge clk);
      if (cycle - start > ACCESS_LIMIT) begin
        $fatal(1, "FAIL reset4: request to %h not accepted", address);
      end
    end while (mst_req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr  = '0;
    req_wdata = '0;
    while (responses < expected) begin
      @(negedge clk);
      if (cycle - start > ACCESS_LIMIT) begin
        $fatal(1, "FAIL reset4: no response to the load of %h", address);
      end
    end
    $display("cycle %0d: %s %s %h done", cycle, uncached ? "uncached" : "cached", write ? "store" : "load", address);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The design's assertions are held off until reset has reached every register they read.
  initial begin
    $assertoff(0, dut);
    repeat (SETTLE_CYCLES) @(negedge clk);
    $asserton(0, dut);
  end

  initial begin
    int walk_start;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // tag walk
    walk_start = cycle;
    while (mst_req_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - walk_start > ACCESS_LIMIT) begin
        $fatal(1, "FAIL reset4: req_ready not seen after the tag walk");
      end
    end
    $display("cycle %0d: tag walk done, %0d cycles after reset", cycle, cycle - walk_start);

    repeat (IDLE_CYCLES) @(negedge clk);

    // miss, hit, store, load after the store, uncached load, configuration read
    access(1'b0, 1'b0, 2'd3, 32'h0000_1040, '0);
    access(1'b0, 1'b0, 2'd3, 32'h0000_1058, '0);
    access(1'b1, 1'b0, 2'd3, 32'h0000_1048, 64'h0123_4567_89AB_CDEF);
    access(1'b0, 1'b0, 2'd3, 32'h0000_1048, '0);
    access(1'b0, 1'b1, 2'd3, 32'h8000_0010, '0);
    access(1'b0, 1'b1, 2'd2, 32'hFFFF_F000, '0);

    repeat (IDLE_CYCLES) @(negedge clk);

    if (unknown_cycles != 0) begin
      foreach (first_unknown[name]) begin
        $display("FAIL reset4: %s unknown in %0d cycles, first in cycle %0d", name, unknown_count[name],
                 first_unknown[name]);
      end
      $fatal(1, "FAIL reset4: control outputs unknown in %0d cycles", unknown_cycles);
    end
    $display("PASS reset4: no unknown control output in %0d cycles from cycle %0d", cycle - SETTLE_CYCLES,
             SETTLE_CYCLES);
    $finish;
  end

endmodule
