// ============================================================================
// l1d_scan_tb.sv : shift patterns through every scan chain
// ============================================================================

module l1d_scan_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_CYCLES = 4096;
  localparam int  PASSES     = 4;
  localparam time PERIOD     = 10ns;

  // --------------------------------------------------------------------------
  // Clock and design
  // --------------------------------------------------------------------------
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Every functional input is held at zero, so only the scan path moves.
  laiwu_l1d dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .mst_req_valid    (1'b0),
    .mst_req_write    (1'b0),
    .mst_req_uncached (1'b0),
    .mst_req_size     (2'd0),
    .mst_req_id       (3'd0),
    .mst_req_addr     (32'd0),
    .mst_req_wdata    (64'd0),
    .chk_req_valid    (1'b0),
    .chk_req_write    (1'b0),
    .chk_req_uncached (1'b0),
    .chk_req_size     (2'd0),
    .chk_req_id       (3'd0),
    .chk_req_addr     (32'd0),
    .chk_req_wdata    (64'd0),
    .axi_arready      (1'b0),
    .axi_rvalid       (1'b0),
    .axi_rid          (2'd0),
    .axi_rdata        (64'd0),
    .axi_rresp        (2'd0),
    .axi_rlast        (1'b0),
    .axi_awready      (1'b0),
    .axi_wready       (1'b0),
    .axi_bvalid       (1'b0),
    .axi_bresp        (2'd0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------
  // The trace writes the include: the spare flops' outputs (spare_q) and their places on the chains.
  `include "l1d_scan_spares.svh"

  int cycles;
  int expected_length [CHAINS];
  int expected_parity [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 2 || cycles > MAX_CYCLES) begin
      $fatal(1, "FAIL scan: +cycles missing or out of range");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "FAIL scan: +length%0d missing", chain);
      end
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), expected_parity[chain])) begin
        $fatal(1, "FAIL scan: +parity%0d missing", chain);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Pass 0 fills every chain with zeros, pass 1 sends a single one, pass 2 alternates and pass 3 is
  // a pseudo-random sequence of its own for each chain.
  function automatic bit pattern(int pass, int chain, int cycle);
    int unsigned state;
    case (pass)
      0: return 1'b0;
      1: return cycle == 0;
      2: return cycle[0] ^ chain[0];
      default: begin
        state = 32'h9E37_79B9 * unsigned'(chain + 1) + 32'h7F4A_7C15 * unsigned'(cycle + 1);
        state = state ^ (state >> 15);
        state = state * 32'h2C1B_3C6D;
        return state[17];
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge. A bit driven in cycle t leaves a
  // chain of length L in cycle t + L, inverted when the path holds an odd number of inversions.
  bit captured [PASSES][CHAINS][MAX_CYCLES];
  bit spare_captured [PASSES][SPARES][MAX_CYCLES];

  initial begin
    int failures;
    int parity;
    int length;
    int ones;
    int errors;
    int spare_count;
    int spare_errors;
    int spares_checked;
    int spare_bits;

    #1;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          captured[pass][chain][cycle] = scan_out[chain];
          scan_in[chain] = pattern(pass, chain, cycle);
        end
        for (int spare = 0; spare < SPARES; spare++) begin
          spare_captured[pass][spare][cycle] = spare_q[spare];
        end
      end
    end
    @(negedge clk);

    failures = 0;
    spares_checked = 0;
    spare_bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin

      // parity from the flushed chain, length from the single one
      parity = int'(captured[0][chain][cycles-1]);
      length = 0;
      ones   = 0;
      for (int cycle = 1; cycle < cycles; cycle++) begin
        if (int'(captured[1][chain][cycle]) != parity) begin
          ones++;
          length = cycle;
        end
      end
      if (ones != 1) begin
        $display("FAIL scan chain %0d: the single one came out %0d times", chain, ones);
        failures++;
        continue;
      end

      // alternating and random passes
      errors = 0;
      for (int pass = 2; pass < PASSES; pass++) begin
        for (int cycle = length; cycle < cycles; cycle++) begin
          if (int'(captured[pass][chain][cycle]) != (int'(pattern(pass, chain, cycle - length)) ^ parity)) begin
            errors++;
          end
        end
      end

      // A spare flop at place P holds the bit driven P cycles before, in every pass.
      spare_count  = 0;
      spare_errors = 0;
      for (int spare = 0; spare < SPARES; spare++) begin
        if (SPARE_CHAIN[spare] != chain) continue;
        spare_count++;
        for (int pass = 0; pass < PASSES; pass++) begin
          for (int cycle = SPARE_PLACE[spare]; cycle < cycles; cycle++) begin
            spare_bits++;
            if (spare_captured[pass][spare][cycle] !=
                (pattern(pass, chain, cycle - SPARE_PLACE[spare]) ^ SPARE_PARITY[spare])) begin
              spare_errors++;
              if (spare_errors == 1) begin
                $display("FAIL scan chain %0d: %s (flop %0d) wrong in pass %0d cycle %0d", chain,
                         SPARE_NAME[spare], SPARE_PLACE[spare], pass, cycle);
              end
            end
          end
        end
      end
      spares_checked += spare_count;

      $display("scan chain %2d: length %4d, %s, %0d bits wrong, %0d spare flops, %0d spare bits wrong", chain,
               length, parity ? "inverting" : "true", errors, spare_count, spare_errors);
      if (errors != 0 || length != expected_length[chain] || parity != expected_parity[chain]) begin
        $display("FAIL scan chain %0d: expected length %0d and parity %0d", chain,
                 expected_length[chain], expected_parity[chain]);
        failures++;
      end else if (spare_errors != 0) begin
        failures++;
      end
    end
    $display("scan spares: %0d of %0d spare flops checked, %0d bits read", spares_checked, SPARES, spare_bits);

    if (failures != 0) begin
      $fatal(1, "FAIL scan: %0d of %0d chains", failures, CHAINS);
    end
    $display("PASS scan: %0d chains, %0d cycles a pass", CHAINS, cycles);
    $finish;
  end

endmodule
