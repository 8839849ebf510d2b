// ============================================================================
// l1d_lane_plru.sv : tree pseudo-LRU state and victim choice
// ============================================================================

module l1d_lane_plru
  import l1d_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // victim choice
  input  logic [5:0] read_set,
  input  logic [3:0] allowed,
  input  logic [3:0] invalid,
  output logic       victim_valid,
  output logic [1:0] victim_way,

  // touches
  input  logic       hit_valid,
  input  logic [5:0] hit_set,
  input  logic [1:0] hit_way,
  input  logic       install_valid,
  input  logic [5:0] install_set,
  input  logic [1:0] install_way
);

  // Hit touches are applied one cycle late, off the S3 hit path
  logic       hit_valid_q;
  logic [5:0] hit_set_q;
  logic [1:0] hit_way_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid_q <= 1'b0;
      hit_set_q   <= '0;
      hit_way_q   <= '0;
    end else begin
      hit_valid_q <= hit_valid;
      hit_set_q   <= hit_set;
      hit_way_q   <= hit_way;
    end
  end

  // Bit 0 picks the pair (0 = ways 0/1), bit 1 the way in pair 0/1, bit 2 in 2/3
  logic [SETS-1:0][2:0] tree;

  function automatic logic [2:0] touch(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] next;
    next    = state;
    next[0] = ~way[1];
    if (way[1]) begin
      next[2] = ~way[0];
    end else begin
      next[1] = ~way[0];
    end
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      tree <= '0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        logic [2:0] state;
        state = tree[set];
        if (install_valid && install_set == 6'(set)) begin
          state = touch(state, install_way);
        end
        if (hit_valid_q && hit_set_q == 6'(set)) begin
          state = touch(state, hit_way_q);
        end
        tree[set] <= state;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Victim
  // --------------------------------------------------------------------------
  logic [2:0] state_read;
  logic [3:0] free_candidates;
  logic       pair_high;
  logic       low_pair_ok;
  logic       high_pair_ok;
  logic [1:0] tree_choice;
  logic [1:0] free_choice;

  assign state_read      = tree[read_set];
  assign free_candidates = allowed & invalid;
  assign low_pair_ok     = allowed[0] | allowed[1];
  assign high_pair_ok    = allowed[2] | allowed[3];

  always_comb begin
    pair_high = state_read[0];
    if (pair_high && !high_pair_ok) begin
      pair_high = 1'b0;
    end else if (!pair_high && !low_pair_ok) begin
      pair_high = 1'b1;
    end
    if (pair_high) begin
      tree_choice = {1'b1, state_read[2]};
      if (!allowed[{1'b1, state_read[2]}]) begin
        tree_choice[0] = ~state_read[2];
      end
    end else begin
      tree_choice = {1'b0, state_read[1]};
      if (!allowed[{1'b0, state_read[1]}]) begin
        tree_choice[0] = ~state_read[1];
      end
    end
  end

  always_comb begin
    free_choice = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free_candidates[way]) begin
        free_choice = 2'(way);
      end
    end
  end

  assign victim_valid = |allowed;
  assign victim_way   = (|free_candidates) ? free_choice : tree_choice;

endmodule
