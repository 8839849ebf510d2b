// ============================================================================
// l1d_lane_fill_buffer.sv : one line fill buffer
// ============================================================================

module l1d_lane_fill_buffer
  import l1d_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // allocation (S3)
  input  logic            allocate,
  input  logic [31:6]     allocate_line,
  input  logic [1:0]      allocate_victim,
  input  logic [2:0]      allocate_critical,

  // read address
  output logic            ar_request,
  input  logic            ar_grant,

  // read beats for this buffer
  input  logic            beat_valid_in,
  input  logic [63:0]     beat_data,
  input  logic            beat_error_in,
  input  logic            beat_last,

  // install
  output logic            install_request,
  input  logic            install_done,

  // attached loads
  input  logic            attached_any,
  input  logic            attach_now,

  // state
  output logic            busy,
  output logic            targeting,
  output logic            free,
  output logic            freed,
  output logic [31:6]     line,
  output logic [1:0]      victim,
  output logic [2:0]      critical,
  output logic [7:0]      beat_valid,
  output logic [7:0]      beat_error,
  output logic [7:0][63:0] words
);

  typedef enum logic [2:0] {
    FILL_FREE,
    FILL_REQUEST,
    FILL_FETCH,
    FILL_INSTALL,
    FILL_VISIBLE_FIRST,
    FILL_VISIBLE_SECOND,
    FILL_DRAIN
  } fill_state_t;

  fill_state_t state;
  fill_state_t state_next;
  logic [2:0]  beat_count;
  logic [2:0]  beat_word;
  logic        error_seen;
  logic        holding;

  assign beat_word  = critical + beat_count;
  assign error_seen = (|beat_error) | beat_error_in;
  assign holding    = attached_any | attach_now;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  always_comb begin
    state_next = state;
    case (state)
      FILL_FREE: begin
        if (allocate) begin
          state_next = FILL_REQUEST;
        end
      end
      FILL_REQUEST: begin
        if (ar_grant) begin
          state_next = FILL_FETCH;
        end
      end
      FILL_FETCH: begin
        if (beat_valid_in && beat_last) begin
          state_next = error_seen ? FILL_DRAIN : FILL_INSTALL;
        end
      end
      FILL_INSTALL: begin
        if (install_done) begin
          state_next = FILL_VISIBLE_FIRST;
        end
      end
      FILL_VISIBLE_FIRST: begin
        state_next = FILL_VISIBLE_SECOND;
      end
      FILL_VISIBLE_SECOND: begin
        state_next = holding ? FILL_DRAIN : FILL_FREE;
      end
      FILL_DRAIN: begin
        if (!holding) begin
          state_next = FILL_FREE;
        end
      end
      default: begin
        state_next = FILL_FREE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= FILL_FREE;
      beat_count <= '0;
      beat_valid <= '0;
      beat_error <= '0;
      line       <= '0;
      victim     <= '0;
      critical   <= '0;
    end else begin
      state <= state_next;
      if (state == FILL_FREE && allocate) begin
        line       <= allocate_line;
        victim     <= allocate_victim;
        critical   <= allocate_critical;
        beat_count <= '0;
        beat_valid <= '0;
        beat_error <= '0;
      end else if (state == FILL_FETCH && beat_valid_in) begin
        beat_count            <= beat_count + 3'd1;
        beat_valid[beat_word] <= 1'b1;
        beat_error[beat_word] <= beat_error_in;
      end
    end
  end

  assign busy            = (state != FILL_FREE);
  assign free            = (state == FILL_FREE);
  assign freed           = busy && (state_next == FILL_FREE);
  assign targeting       = (state == FILL_REQUEST) || (state == FILL_FETCH) || (state == FILL_INSTALL);
  assign ar_request      = (state == FILL_REQUEST);
  assign install_request = (state == FILL_INSTALL);

  // --------------------------------------------------------------------------
  // Line storage
  // --------------------------------------------------------------------------
  // Each word is written once per fill, so it sits behind its own clock gate.
  for (genvar word = 0; word < WORDS_PER_LINE; word++) begin : g_word
    logic        word_clock;
    logic        word_enable;
    logic [63:0] word_data;

    assign word_enable = (state == FILL_FETCH) && beat_valid_in && (beat_word == 3'(word));

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_data <= beat_data;
    end

    assign words[word] = word_data;
  end

endmodule
