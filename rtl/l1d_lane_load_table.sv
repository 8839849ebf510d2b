// ============================================================================
// l1d_lane_load_table.sv : in-flight loads, replay and fill answers
// ============================================================================

module l1d_lane_load_table
  import l1d_pkg::*;
#(
  parameter int FILLS = NUM_FILL_BUFFERS
) (
  input  logic                     clk,
  input  logic                     rst,

  // new load at S1
  input  logic                     alloc_valid,
  input  logic [2:0]               alloc_id,
  input  logic [31:0]              alloc_addr,
  input  logic [1:0]               alloc_size,
  input  logic                     alloc_uncached,
  input  logic                     alloc_window,
  input  logic [7:0]               alloc_wait_mask,

  // S3 outcome
  input  logic                     s3_valid,
  input  logic [2:0]               s3_id,
  input  logic                     s3_scrubbed,
  input  logic                     s3_park_store,
  input  logic                     s3_park_engine,
  input  logic                     s3_park_fill,
  input  logic                     s3_park_side,
  input  logic                     s3_attach,
  input  logic [1:0]               s3_fill,
  input  logic                     s3_side,

  // wake-up conditions
  input  logic [7:0]               store_freed,
  input  logic                     maint_busy,
  input  logic                     fill_free_any,
  input  logic                     side_idle,
  input  logic                     window_settled,

  // response taken
  input  logic                     free_valid,
  input  logic [2:0]               free_id,

  // replay register
  output logic                     replay_valid,
  output logic [2:0]               replay_id,
  output logic [31:0]              replay_addr,
  output logic [1:0]               replay_size,
  output logic                     replay_uncached,
  output logic                     replay_window,
  output logic                     replay_scrubbed,
  input  logic                     replay_take,

  // fill answers
  input  logic [FILLS-1:0][7:0]    fill_beat_valid,
  input  logic [FILLS-1:0][7:0]    fill_beat_error,
  output logic                     answer_valid,
  output logic [2:0]               answer_id,
  output logic [1:0]               answer_fill,
  output logic [2:0]               answer_word,
  output logic                     answer_error,

  // views for the store buffer and fill buffers
  output logic [7:0]               load_valid,
  output logic [7:0][31:6]         load_line,
  output logic [7:0]               load_uncached,
  output logic [7:0]               load_window,
  output logic [7:0]               masked_entries,
  output logic [FILLS-1:0]         fill_attached,
  output logic [7:0]               side_in_order
);

  typedef enum logic [2:0] {
    LOAD_PIPE,
    LOAD_WAIT_STORE,
    LOAD_WAIT_ENGINE,
    LOAD_WAIT_FILL,
    LOAD_WAIT_SIDE,
    LOAD_READY,
    LOAD_ATTACHED,
    LOAD_SIDE
  } load_state_t;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [7:0]              valid;
  load_state_t [7:0]       state;
  logic [7:0][31:0]        addr;
  logic [7:0][1:0]         size;
  logic [7:0]              uncached;
  logic [7:0]              window;
  logic [7:0]              scrubbed;
  logic [7:0][7:0]         wait_mask;
  logic [7:0][1:0]         fill;
  logic [7:0][7:0]         older_side;

  // Side path order
  // Bit k of older_side[id] marks an older load of the same class that has not
  // started on the side path yet. Bits clear when that load starts or is
  // freed, so a reused id never blocks an older load.
  logic [7:0] side_started;
  logic [7:0] side_waiting;
  logic [7:0] side_gone;
  logic [7:0] side_class;

  always_comb begin
    side_started = '0;
    side_started[s3_id] = s3_valid && s3_side;
    side_gone = side_started;
    side_gone[free_id] = side_gone[free_id] || free_valid;
    for (int id = 0; id < LOAD_IDS; id++) begin
      side_waiting[id]  = valid[id] && (uncached[id] || window[id]) && (state[id] != LOAD_SIDE);
      side_in_order[id] = (older_side[id] == 8'd0);
    end
    if (alloc_window) begin
      side_class = window;
    end else if (alloc_uncached) begin
      side_class = uncached;
    end else begin
      side_class = '0;
    end
  end

  // Wake-up
  logic [7:0] wake;

  always_comb begin
    for (int id = 0; id < LOAD_IDS; id++) begin
      case (state[id])
        LOAD_WAIT_STORE:  wake[id] = (wait_mask[id] == 8'd0);
        LOAD_WAIT_ENGINE: wake[id] = !maint_busy;
        LOAD_WAIT_FILL:   wake[id] = fill_free_any;
        LOAD_WAIT_SIDE:   wake[id] = side_idle && side_in_order[id] && (!window[id] || window_settled);
        default:          wake[id] = 1'b0;
      endcase
      wake[id] = wake[id] & valid[id];
    end
  end

  // Replay pick
  logic [7:0] ready_ids;
  logic       pick_valid;
  logic [2:0] pick_id;
  logic       replay_load;

  always_comb begin
    for (int id = 0; id < LOAD_IDS; id++) begin
      ready_ids[id] = valid[id] && (state[id] == LOAD_READY);
    end
    pick_id = 3'd0;
    for (int id = LOAD_IDS - 1; id >= 0; id--) begin
      if (ready_ids[id]) begin
        pick_id = 3'(id);
      end
    end
  end

  assign pick_valid  = |ready_ids;
  assign replay_load = pick_valid && (!replay_valid || replay_take);

  // State update
  always_ff @(posedge clk) begin
    if (rst) begin
      valid      <= '0;
      state      <= '{default: LOAD_PIPE};
      scrubbed   <= '0;
      wait_mask  <= '0;
      fill       <= '0;
      older_side <= '0;
    end else begin
      for (int id = 0; id < LOAD_IDS; id++) begin
        wait_mask[id]  <= wait_mask[id] & ~store_freed;
        older_side[id] <= older_side[id] & ~side_gone;
        if (wake[id]) begin
          state[id] <= LOAD_READY;
        end
      end

      if (replay_load) begin
        state[pick_id] <= LOAD_PIPE;
      end

      if (s3_valid) begin
        scrubbed[s3_id] <= s3_scrubbed;
        if (s3_park_store) begin
          state[s3_id] <= LOAD_WAIT_STORE;
        end else if (s3_park_engine) begin
          state[s3_id] <= LOAD_WAIT_ENGINE;
        end else if (s3_park_fill) begin
          state[s3_id] <= LOAD_WAIT_FILL;
        end else if (s3_park_side) begin
          state[s3_id] <= LOAD_WAIT_SIDE;
        end else if (s3_attach) begin
          state[s3_id] <= LOAD_ATTACHED;
          fill[s3_id]  <= s3_fill;
        end else if (s3_side) begin
          state[s3_id] <= LOAD_SIDE;
        end
      end

      if (free_valid) begin
        valid[free_id] <= 1'b0;
      end

      if (alloc_valid) begin
        valid[alloc_id]      <= 1'b1;
        state[alloc_id]      <= LOAD_PIPE;
        scrubbed[alloc_id]   <= 1'b0;
        wait_mask[alloc_id]  <= alloc_wait_mask;
        older_side[alloc_id] <= side_waiting & ~side_gone & side_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      addr[alloc_id]     <= alloc_addr;
      size[alloc_id]     <= alloc_size;
      uncached[alloc_id] <= alloc_uncached;
      window[alloc_id]   <= alloc_window;
    end
  end

  // --------------------------------------------------------------------------
  // Replay register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
      replay_id    <= '0;
    end else if (replay_load) begin
      replay_valid <= 1'b1;
      replay_id    <= pick_id;
    end else if (replay_take) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_addr     <= addr[pick_id];
      replay_size     <= size[pick_id];
      replay_uncached <= uncached[pick_id];
      replay_window   <= window[pick_id];
      replay_scrubbed <= scrubbed[pick_id];
    end
  end

  // --------------------------------------------------------------------------
  // Fill answers
  // --------------------------------------------------------------------------
  // The pick is registered to keep it off the response data path. The load
  // offered last cycle is skipped once, because it may have been answered.
  logic [7:0] answer_ready;
  logic [2:0] pick_answer;
  logic       pick_answer_valid;

  always_comb begin
    for (int id = 0; id < LOAD_IDS; id++) begin
      answer_ready[id] = 1'b0;
      for (int index = 0; index < FILLS; index++) begin
        if (fill[id] == 2'(index)) begin
          answer_ready[id] = fill_beat_valid[index][addr[id][5:3]];
        end
      end
      answer_ready[id] = answer_ready[id] && valid[id] && (state[id] == LOAD_ATTACHED)
                      && !(answer_valid && answer_id == 3'(id));
    end
    pick_answer = 3'd0;
    for (int id = LOAD_IDS - 1; id >= 0; id--) begin
      if (answer_ready[id]) begin
        pick_answer = 3'(id);
      end
    end
  end

  assign pick_answer_valid = |answer_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      answer_id    <= '0;
      answer_fill  <= '0;
      answer_word  <= '0;
    end else begin
      answer_valid <= pick_answer_valid;
      answer_id    <= pick_answer;
      answer_fill  <= fill[pick_answer];
      answer_word  <= pick_answer_valid ? addr[pick_answer][5:3] : 3'd0;
    end
  end

  always_comb begin
    answer_error = 1'b0;
    for (int index = 0; index < FILLS; index++) begin
      if (answer_fill == 2'(index)) begin
        answer_error = fill_beat_error[index][answer_word];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Views
  // --------------------------------------------------------------------------
  always_comb begin
    masked_entries = '0;
    fill_attached  = '0;
    for (int id = 0; id < LOAD_IDS; id++) begin
      load_line[id]     = addr[id][31:6];
      masked_entries    = masked_entries | ({8{valid[id]}} & wait_mask[id]);
      for (int index = 0; index < FILLS; index++) begin
        if (valid[id] && state[id] == LOAD_ATTACHED && fill[id] == 2'(index)) begin
          fill_attached[index] = 1'b1;
        end
      end
    end
  end

  assign load_valid    = valid;
  assign load_uncached = uncached;
  assign load_window   = window;

endmodule
