// ============================================================================
// l1d_lane_axi.sv : AXI read and write channel registers
// ============================================================================

module l1d_lane_axi
  import l1d_pkg::*;
#(
  parameter int FILLS = NUM_FILL_BUFFERS
) (
  input  logic                   clk,
  input  logic                   rst,

  // read requests
  input  logic [FILLS-1:0]       fill_ar_request,
  input  logic [FILLS-1:0][31:6] fill_line,
  input  logic [FILLS-1:0][2:0]  fill_critical,
  output logic [FILLS-1:0]       fill_ar_grant,
  input  logic                   side_ar_request,
  input  logic [31:0]            side_ar_addr,
  input  logic [1:0]             side_ar_size,
  output logic                   side_ar_grant,

  // write requests
  input  logic                   write_issue,
  input  logic [31:0]            write_addr,
  input  logic [2:0]             write_size,
  input  logic [63:0]            write_data,
  input  logic [7:0]             write_strobe,
  output logic                   write_free,

  // registered responses
  output logic                   r_valid,
  output logic [1:0]             r_id,
  output logic [63:0]            r_data,
  output logic                   r_error,
  output logic                   r_last,
  output logic                   b_valid,

  // AXI port
  output logic                   arvalid,
  input  logic                   arready,
  output logic [1:0]             arid,
  output logic [31:0]            araddr,
  output logic [7:0]             arlen,
  output logic [2:0]             arsize,
  output logic [1:0]             arburst,
  input  logic                   rvalid,
  output logic                   rready,
  input  logic [1:0]             rid,
  input  logic [63:0]            rdata,
  input  logic [1:0]             rresp,
  input  logic                   rlast,
  output logic                   awvalid,
  input  logic                   awready,
  output logic [31:0]            awaddr,
  output logic [2:0]             awsize,
  output logic                   wvalid,
  input  logic                   wready,
  output logic [63:0]            wdata,
  output logic [7:0]             wstrb,
  input  logic                   bvalid,
  output logic                   bready,
  input  logic [1:0]             bresp,

  output logic [1:0]             ev_axi_error
);

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------
  logic        ar_valid_q;
  logic        ar_fill_q;
  logic [1:0]  ar_id_q;
  logic [31:0] ar_addr_q;
  logic [2:0]  ar_size_q;
  logic        ar_load;
  logic        ar_pick_valid;
  logic [1:0]  ar_pick;
  logic [31:0] ar_pick_addr;

  always_comb begin
    ar_pick      = 2'd0;
    ar_pick_addr = {fill_line[0], fill_critical[0], 3'b000};
    for (int index = FILLS - 1; index >= 0; index--) begin
      if (fill_ar_request[index]) begin
        ar_pick      = 2'(index);
        ar_pick_addr = {fill_line[index], fill_critical[index], 3'b000};
      end
    end
  end

  assign ar_pick_valid = |fill_ar_request;
  assign ar_load       = !ar_valid_q || arready;

  always_comb begin
    fill_ar_grant = '0;
    for (int index = 0; index < FILLS; index++) begin
      fill_ar_grant[index] = ar_load && ar_pick_valid && (ar_pick == 2'(index));
    end
  end

  assign side_ar_grant = ar_load && !ar_pick_valid && side_ar_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid_q <= 1'b0;
      ar_fill_q  <= 1'b0;
      ar_id_q    <= '0;
      ar_addr_q  <= '0;
      ar_size_q  <= '0;
    end else if (ar_load) begin
      ar_valid_q <= ar_pick_valid || side_ar_request;
      ar_fill_q  <= ar_pick_valid;
      if (ar_pick_valid) begin
        ar_id_q   <= ar_pick;
        ar_addr_q <= ar_pick_addr;
        ar_size_q <= 3'd3;
      end else begin
        ar_id_q   <= AXI_UNCACHED_ID;
        ar_addr_q <= side_ar_addr;
        ar_size_q <= {1'b0, side_ar_size};
      end
    end
  end

  assign arvalid = ar_valid_q && !rst;
  assign arid    = {2{arvalid}} & ar_id_q;
  assign araddr  = {32{arvalid}} & ar_addr_q;
  assign arlen   = (arvalid && ar_fill_q) ? 8'd7 : 8'd0;
  assign arsize  = {3{arvalid}} & ar_size_q;
  assign arburst = arvalid ? (ar_fill_q ? 2'd2 : 2'd1) : 2'd0;

  // --------------------------------------------------------------------------
  // Read data, registered at the port
  // --------------------------------------------------------------------------
  assign rready = !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= rvalid;
    end
  end

  always_ff @(posedge clk) begin
    r_id    <= rid;
    r_data  <= rdata;
    r_error <= (rresp == 2'b10) || (rresp == 2'b11);
    r_last  <= rlast;
  end

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------
  logic        aw_valid_q;
  logic        w_valid_q;
  logic [31:0] aw_addr_q;
  logic [2:0]  aw_size_q;
  logic [63:0] w_data_q;
  logic [7:0]  w_strobe_q;

  assign write_free = !aw_valid_q && !w_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid_q <= 1'b0;
      w_valid_q  <= 1'b0;
    end else if (write_issue) begin
      aw_valid_q <= 1'b1;
      w_valid_q  <= 1'b1;
    end else begin
      aw_valid_q <= aw_valid_q && !awready;
      w_valid_q  <= w_valid_q && !wready;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      aw_addr_q  <= write_addr;
      aw_size_q  <= write_size;
      w_data_q   <= write_data;
      w_strobe_q <= write_strobe;
    end
  end

  assign awvalid = aw_valid_q && !rst;
  assign awaddr  = {32{awvalid}} & aw_addr_q;
  assign awsize  = {3{awvalid}} & aw_size_q;
  assign wvalid  = w_valid_q && !rst;
  assign wdata   = {64{wvalid}} & w_data_q;
  assign wstrb   = {8{wvalid}} & w_strobe_q;

  // --------------------------------------------------------------------------
  // Write response, registered at the port
  // --------------------------------------------------------------------------
  logic b_error;

  assign bready = !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_error <= 1'b0;
    end else begin
      b_valid <= bvalid;
      b_error <= bvalid && ((bresp == 2'b10) || (bresp == 2'b11));
    end
  end

  // --------------------------------------------------------------------------
  // Error events
  // --------------------------------------------------------------------------
  // An R and a B error in one cycle count as two
  logic r_error_event;
  logic b_error_event;

  assign r_error_event = r_valid && r_error;
  assign b_error_event = b_valid && b_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_axi_error <= '0;
    end else begin
      ev_axi_error <= {1'b0, r_error_event} + {1'b0, b_error_event};
    end
  end

endmodule
