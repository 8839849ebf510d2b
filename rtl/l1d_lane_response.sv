// ============================================================================
// l1d_lane_response.sv : response register and uncached load path
// ============================================================================

module l1d_lane_response
  import l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // pipeline hit (S3)
  input  logic        hit_valid,
  input  logic [2:0]  hit_id,
  input  logic [63:0] hit_data,

  // fill buffer answer
  input  logic        fill_answer_valid,
  input  logic [2:0]  fill_answer_id,
  input  logic [63:0] fill_answer_data,
  input  logic        fill_answer_error,

  // uncached and window loads
  input  logic        side_start,
  input  logic [2:0]  side_id,
  input  logic [31:0] side_addr,
  input  logic [1:0]  side_size,
  input  logic        side_window,
  output logic        side_idle,

  output logic        side_ar_request,
  output logic [31:0] side_ar_addr,
  output logic [1:0]  side_ar_size,
  input  logic        side_ar_grant,

  input  logic        r_valid,
  input  logic [1:0]  r_id,
  input  logic [63:0] r_data,
  input  logic        r_error,

  output logic        cfg_rd_valid,
  output logic [5:0]  cfg_rd_index,
  input  logic [15:0] cfg_rd_data,
  input  logic [3:0]  way_disable,

  // core response port
  output logic        rsp_valid,
  output logic [2:0]  rsp_id,
  output logic [63:0] rsp_rdata,
  output logic        rsp_error,

  // load retired
  output logic        free_valid,
  output logic [2:0]  free_id,
  output logic        answer_waiting
);

  typedef enum logic [2:0] {
    SIDE_IDLE,
    SIDE_ADDRESS,
    SIDE_DATA,
    SIDE_CONFIG_ISSUE,
    SIDE_CONFIG_DATA,
    SIDE_ANSWER
  } side_state_t;

  side_state_t side_state;
  logic [2:0]  side_id_q;
  logic [31:0] side_addr_q;
  logic [1:0]  side_size_q;
  logic [63:0] side_data_q;
  logic        side_error_q;
  logic        side_answer;
  logic        side_take;
  logic        fill_take;
  logic        config_read_q;
  logic [15:0] config_value;

  assign side_idle       = (side_state == SIDE_IDLE);
  assign side_answer     = (side_state == SIDE_ANSWER);
  assign side_ar_request = (side_state == SIDE_ADDRESS);
  assign side_ar_addr    = side_addr_q;
  assign side_ar_size    = side_size_q;

  // --------------------------------------------------------------------------
  // Response priority: pipeline hit, fill answer, side answer
  // --------------------------------------------------------------------------
  assign fill_take = fill_answer_valid && !hit_valid;
  assign side_take = side_answer && !hit_valid && !fill_answer_valid;

  assign free_valid     = hit_valid || fill_take || side_take;
  assign free_id        = hit_valid ? hit_id : (fill_take ? fill_answer_id : side_id_q);
  assign answer_waiting = fill_answer_valid || side_answer;

  logic        rsp_valid_q;
  logic [2:0]  rsp_id_q;
  logic [63:0] rsp_data_q;
  logic        rsp_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_id_q <= free_id;
    if (hit_valid) begin
      rsp_data_q  <= hit_data;
      rsp_error_q <= 1'b0;
    end else if (fill_take) begin
      rsp_data_q  <= fill_answer_data;
      rsp_error_q <= fill_answer_error;
    end else begin
      rsp_data_q  <= side_data_q;
      rsp_error_q <= side_error_q;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_id    = {3{rsp_valid_q}} & rsp_id_q;
  assign rsp_rdata = {64{rsp_valid_q}} & rsp_data_q;
  assign rsp_error = rsp_valid_q & rsp_error_q;

  // --------------------------------------------------------------------------
  // Side path
  // --------------------------------------------------------------------------
  // The configuration answer arrives in the second cycle after the read strobe.
  assign config_value = (side_addr_q[7:2] == CFG_WAY_DISABLE) ? {12'd0, way_disable} : cfg_rd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_state    <= SIDE_IDLE;
      config_read_q <= 1'b0;
      side_id_q     <= '0;
      side_error_q  <= 1'b0;
    end else begin
      config_read_q <= 1'b0;
      case (side_state)
        SIDE_IDLE: begin
          if (side_start) begin
            side_id_q     <= side_id;
            side_error_q  <= 1'b0;
            side_state    <= side_window ? SIDE_CONFIG_ISSUE : SIDE_ADDRESS;
            config_read_q <= side_window;
          end
        end
        SIDE_ADDRESS: begin
          if (side_ar_grant) begin
            side_state <= SIDE_DATA;
          end
        end
        SIDE_DATA: begin
          if (r_valid && r_id == AXI_UNCACHED_ID) begin
            side_error_q <= r_error;
            side_state   <= SIDE_ANSWER;
          end
        end
        SIDE_CONFIG_ISSUE: begin
          side_state <= SIDE_CONFIG_DATA;
        end
        SIDE_CONFIG_DATA: begin
          side_state <= SIDE_ANSWER;
        end
        SIDE_ANSWER: begin
          if (side_take) begin
            side_state <= SIDE_IDLE;
          end
        end
        default: begin
          side_state <= SIDE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (side_state == SIDE_IDLE && side_start) begin
      side_addr_q <= side_addr;
      side_size_q <= side_size;
    end
    if (side_state == SIDE_DATA) begin
      side_data_q <= r_data;
    end else if (side_state == SIDE_CONFIG_DATA) begin
      side_data_q <= side_addr_q[2] ? {16'd0, config_value, 32'd0} : {48'd0, config_value};
    end
  end

  assign cfg_rd_valid = config_read_q;
  assign cfg_rd_index = {6{config_read_q}} & side_addr_q[7:2];

endmodule
