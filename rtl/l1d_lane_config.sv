// ============================================================================
// l1d_lane_config.sv : way disable register and configuration writes
// ============================================================================

module l1d_lane_config
  import l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // WAY_DISABLE store at the store buffer head
  input  logic        start,
  input  logic [3:0]  start_value,
  output logic        busy,
  output logic        done,

  // fill buffers still to install, by victim way
  input  logic [3:0]  fill_targets,

  // way-off walk
  output logic        wayoff_request,
  output logic [3:0]  wayoff_ways,
  input  logic        wayoff_done,

  output logic [3:0]  way_disable,
  output logic [3:0]  victim_exclude,

  // other window stores
  input  logic        write_valid,
  input  logic [5:0]  write_index,
  input  logic [15:0] write_data,
  output logic        cfg_wr_valid,
  output logic [5:0]  cfg_wr_index,
  output logic [15:0] cfg_wr_data,

  // window hold-off
  output logic        window_settled
);

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_SETTLE,
    CONFIG_DRAIN_FILLS,
    CONFIG_WALK
  } config_state_t;

  config_state_t state;
  logic [3:0]    pending;

  // --------------------------------------------------------------------------
  // Way disable
  // --------------------------------------------------------------------------
  // Ways being disabled stop taking victims at once, and are walked only after
  // every fill that targets them has installed.
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= CONFIG_IDLE;
      pending     <= '0;
      way_disable <= '0;
    end else begin
      case (state)
        CONFIG_IDLE: begin
          if (start) begin
            way_disable <= way_disable & start_value;
            pending     <= start_value & ~way_disable;
            state       <= CONFIG_SETTLE;
          end
        end
        CONFIG_SETTLE: begin
          state <= (pending == 4'd0) ? CONFIG_IDLE : CONFIG_DRAIN_FILLS;
        end
        CONFIG_DRAIN_FILLS: begin
          if ((fill_targets & pending) == 4'd0) begin
            state <= CONFIG_WALK;
          end
        end
        CONFIG_WALK: begin
          if (wayoff_done) begin
            way_disable <= way_disable | pending;
            pending     <= '0;
            state       <= CONFIG_IDLE;
          end
        end
        default: begin
          state <= CONFIG_IDLE;
        end
      endcase
    end
  end

  assign busy           = (state != CONFIG_IDLE);
  assign done           = ((state == CONFIG_SETTLE) && (pending == 4'd0))
                       || ((state == CONFIG_WALK) && wayoff_done);
  assign wayoff_request = (state == CONFIG_WALK);
  assign wayoff_ways    = pending;
  assign victim_exclude = way_disable | pending;

  // --------------------------------------------------------------------------
  // Configuration write strobe
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_wr_valid <= 1'b0;
      cfg_wr_index <= '0;
      cfg_wr_data  <= '0;
    end else begin
      cfg_wr_valid <= write_valid;
      cfg_wr_index <= {6{write_valid}} & write_index;
      cfg_wr_data  <= {16{write_valid}} & write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Window hold-off
  // --------------------------------------------------------------------------
  // An INJECT write reaches CNT_MISMATCH 5 cycles after cfg_wr_valid, and a
  // window load raises cfg_rd_valid one cycle after it starts, so window loads
  // start no earlier than 4 cycles after the strobe. Stores issue no earlier
  // either, and raise their own strobe one cycle after they issue. The count begins with the
  // write request, a cycle ahead of the strobe. A load in S3 during the request
  // is older than the write, because a younger one still has it in its mask.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic [2:0] settle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (write_valid) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign window_settled = (settle_count == 3'd0);

endmodule
