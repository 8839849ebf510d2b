// ============================================================================
// l1d_lane_input_queue.sv : four-entry in-order request queue
// ============================================================================

module l1d_lane_input_queue
  import l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // core request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic        req_uncached,
  input  logic [1:0]  req_size,
  input  logic [2:0]  req_id,
  input  logic [31:0] req_addr,
  input  logic [63:0] req_wdata,

  // acceptance gating
  input  logic        walk_active_next,
  input  logic        answer_waiting,

  // head entry
  output logic        head_valid,
  output logic        head_write,
  output logic        head_uncached,
  output logic        head_window,
  output logic [1:0]  head_size,
  output logic [2:0]  head_id,
  output logic [31:0] head_addr,
  output logic [63:0] head_wdata,
  input  logic        head_pop
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0]       entry_uncached;
  logic [DEPTH-1:0]       entry_window;
  logic [DEPTH-1:0][1:0]  entry_size;
  logic [DEPTH-1:0][2:0]  entry_id;
  logic [DEPTH-1:0][31:0] entry_addr;
  logic [DEPTH-1:0][63:0] entry_wdata;

  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       ready_q;
  logic       push;
  logic       pop;

  assign req_ready = ready_q & ~rst;
  assign push      = req_valid & req_ready;
  assign pop       = head_pop & head_valid;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      ready_q       <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= write_pointer + 2'd1;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= read_pointer + 2'd1;
      end
      count   <= count_next;
      ready_q <= (count_next != 3'(DEPTH)) && !walk_active_next && !answer_waiting;
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (push) begin
      entry_write[write_pointer]    <= req_write;
      entry_uncached[write_pointer] <= req_uncached;
      entry_window[write_pointer]   <= (req_addr[31:8] == CFG_WINDOW_BASE);
      entry_size[write_pointer]     <= req_size;
      entry_id[write_pointer]       <= req_id;
      entry_addr[write_pointer]     <= req_addr;
      entry_wdata[write_pointer]    <= req_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head_valid    = entry_valid[read_pointer];
  assign head_write    = entry_write[read_pointer];
  assign head_uncached = entry_uncached[read_pointer];
  assign head_window   = entry_window[read_pointer];
  assign head_size     = entry_size[read_pointer];
  assign head_id       = entry_id[read_pointer];
  assign head_addr     = entry_addr[read_pointer];
  assign head_wdata    = entry_wdata[read_pointer];

endmodule
