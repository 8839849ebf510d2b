// ============================================================================
// l1d_cfg.sv : error injection control and error counters
// ============================================================================

module l1d_cfg
  import l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // master lane configuration port
  input  logic        wr_valid,
  input  logic [5:0]  wr_index,
  input  logic [15:0] wr_data,
  input  logic        rd_valid,
  input  logic [5:0]  rd_index,
  output logic [15:0] rd_data,

  // events
  input  logic        ev_correctable,
  input  logic        ev_uncorrectable,
  input  logic [1:0]  ev_axi_error,
  input  logic        mismatch,

  // comparator injection
  output logic        inject_valid,
  output logic [3:0]  inject_group
);

  // --------------------------------------------------------------------------
  // Injection pulse
  // --------------------------------------------------------------------------
  logic inject_write;

  assign inject_write = wr_valid && (wr_index == CFG_INJECT) && wr_data[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_valid <= 1'b0;
      inject_group <= '0;
    end else begin
      inject_valid <= inject_write;
      if (inject_write) begin
        inject_group <= wr_data[3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0][5:0]  counter_index;
  logic [COUNTERS-1:0][1:0]  counter_event;
  logic [COUNTERS-1:0][15:0] count;
  logic [COUNTERS-1:0][16:0] count_sum;

  assign counter_index[0] = CFG_CNT_CORRECTABLE;
  assign counter_index[1] = CFG_CNT_UNCORRECTABLE;
  assign counter_index[2] = CFG_CNT_AXI_ERROR;
  assign counter_index[3] = CFG_CNT_MISMATCH;

  // The AXI error event is a count of up to two
  assign counter_event[0] = {1'b0, ev_correctable};
  assign counter_event[1] = {1'b0, ev_uncorrectable};
  assign counter_event[2] = ev_axi_error;
  assign counter_event[3] = {1'b0, mismatch};

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      count_sum[counter] = {1'b0, count[counter]} + {15'd0, counter_event[counter]};
    end
  end

  // A write loads the counter even when an event arrives in the same cycle.
  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (rst) begin
        count[counter] <= '0;
      end else if (wr_valid && (wr_index == counter_index[counter])) begin
        count[counter] <= wr_data;
      end else if (counter_event[counter] != 2'd0) begin
        count[counter] <= count_sum[counter][16] ? 16'hFFFF : count_sum[counter][15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (rd_index == counter_index[counter]) begin
        read_value = count[counter];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data <= '0;
    end else begin
      rd_data <= rd_valid ? read_value : '0;
    end
  end

endmodule
