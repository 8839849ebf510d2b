// ============================================================================
// l1d_lane_pipeline.sv : load issue, replay and S3 classification
// ============================================================================

module l1d_lane_pipeline
  import l1d_pkg::*;
#(
  parameter int FILLS = NUM_FILL_BUFFERS
) (
  input  logic                    clk,
  input  logic                    rst,

  // queue head
  input  logic                    head_valid,
  input  logic                    head_write,
  input  logic                    head_uncached,
  input  logic                    head_window,
  input  logic [1:0]              head_size,
  input  logic [2:0]              head_id,
  input  logic [31:0]             head_addr,
  input  logic                    store_accept,
  output logic                    head_pop,

  // replay register
  input  logic                    replay_valid,
  input  logic [2:0]              replay_id,
  input  logic [31:0]             replay_addr,
  input  logic [1:0]              replay_size,
  input  logic                    replay_uncached,
  input  logic                    replay_window,
  input  logic                    replay_scrubbed,
  output logic                    replay_take,

  // array grant
  output logic                    load_request,
  output logic                    load_needs_array,
  output logic [31:3]             load_addr,
  input  logic                    load_grant,

  // store buffer probe of the head load
  output logic [31:6]             probe_line,
  output logic                    probe_uncached,
  output logic                    probe_window,
  input  logic [7:0]              probe_mask,

  // new load entry
  output logic                    alloc_valid,
  output logic [2:0]              alloc_id,
  output logic [31:0]             alloc_addr,
  output logic [1:0]              alloc_size,
  output logic                    alloc_uncached,
  output logic                    alloc_window,
  output logic [7:0]              alloc_wait_mask,

  // configuration
  input  logic [3:0]              way_disable,
  input  logic [3:0]              victim_exclude,

  // lookup results
  input  logic [31:3]             lookup_addr,
  input  logic                    tag_error_any,
  input  logic [3:0]              tag_correctable_ways,
  input  logic [3:0]              tag_uncorrectable_ways,
  input  logic [3:0]              clean_match,
  input  logic [3:0]              invalid_ways,
  input  logic                    hit,
  input  logic [1:0]              hit_way,
  input  logic                    hit_correctable,
  input  logic                    hit_uncorrectable,
  input  logic [63:0]             hit_word,
  output logic                    use_corrected,

  // fill buffers
  input  logic [FILLS-1:0]        fill_busy,
  input  logic [FILLS-1:0]        fill_free,
  input  logic [FILLS-1:0][31:6]  fill_line,
  input  logic [FILLS-1:0][1:0]   fill_victim,
  output logic [FILLS-1:0]        fill_allocate,
  output logic [31:6]             allocate_line,
  output logic [1:0]              allocate_victim,
  output logic [2:0]              allocate_critical,

  // victim choice
  output logic [5:0]              plru_set,
  output logic [3:0]              plru_allowed,
  output logic [3:0]              plru_invalid,
  input  logic                    victim_valid,
  input  logic [1:0]              victim_way,
  output logic                    plru_hit_valid,
  output logic [5:0]              plru_hit_set,
  output logic [1:0]              plru_hit_way,

  // engine maintenance
  input  logic                    maint_busy,
  output logic                    maint_request,
  output logic [31:3]             maint_addr,

  // uncached and window loads
  input  logic                    side_idle,
  input  logic [7:0]              side_in_order,
  input  logic                    window_settled,
  output logic                    side_start,
  output logic [2:0]              side_id,
  output logic [31:0]             side_addr,
  output logic [1:0]              side_size,
  output logic                    side_window,

  // S3 outcome
  output logic                    s3_out_valid,
  output logic [2:0]              s3_out_id,
  output logic                    s3_out_scrubbed,
  output logic                    park_store,
  output logic                    park_engine,
  output logic                    park_fill,
  output logic                    park_side,
  output logic                    attach,
  output logic [1:0]              attach_fill,
  output logic                    side_taken,

  // response
  output logic                    hit_valid,
  output logic [2:0]              hit_id,
  output logic [63:0]             hit_data,

  // events
  output logic                    ev_correctable,
  output logic                    ev_uncorrectable
);

  // --------------------------------------------------------------------------
  // S1: replay first, then the head load
  // --------------------------------------------------------------------------
  logic        head_load;
  logic        s1_uncached;
  logic        s1_window;
  logic [31:0] s1_addr;
  logic [2:0]  s1_id;
  logic [1:0]  s1_size;
  logic        s1_scrubbed;
  logic        s1_go;
  logic        head_go;
  logic        cached_mode;

  assign head_load   = head_valid && !head_write;
  assign cached_mode = (way_disable != 4'hF);

  assign s1_addr     = replay_valid ? replay_addr : head_addr;
  assign s1_id       = replay_valid ? replay_id : head_id;
  assign s1_size     = replay_valid ? replay_size : head_size;
  assign s1_window   = replay_valid ? replay_window : head_window;
  assign s1_uncached = replay_valid ? replay_uncached : (head_uncached && !head_window);
  assign s1_scrubbed = replay_valid && replay_scrubbed;

  assign load_request     = replay_valid || head_load;
  assign load_needs_array = !s1_uncached && !s1_window && cached_mode;
  assign load_addr        = s1_addr[31:3];

  assign s1_go       = load_request && load_grant;
  assign replay_take = s1_go && replay_valid;
  assign head_go     = s1_go && !replay_valid;
  assign head_pop    = head_valid && (head_write ? store_accept : head_go);

  // Only a new load takes a wait mask, so stores accepted later are younger.
  assign probe_line     = head_addr[31:6];
  assign probe_uncached = head_uncached && !head_window;
  assign probe_window   = head_window;

  assign alloc_valid     = head_go;
  assign alloc_id        = head_id;
  assign alloc_addr      = head_addr;
  assign alloc_size      = head_size;
  assign alloc_uncached  = head_uncached && !head_window;
  assign alloc_window    = head_window;
  assign alloc_wait_mask = probe_mask;

  // --------------------------------------------------------------------------
  // S2 and S3 registers
  // --------------------------------------------------------------------------
  logic        s2_valid;
  logic [2:0]  s2_id;
  logic [31:0] s2_addr;
  logic [1:0]  s2_size;
  logic        s2_window;
  logic        s2_scrubbed;
  logic        s2_store_wait;
  logic        s2_array;

  logic        s3_valid;
  logic [2:0]  s3_id;
  logic [31:0] s3_addr;
  logic [1:0]  s3_size;
  logic        s3_window;
  logic        s3_scrubbed;
  logic        s3_store_wait;
  logic        s3_array;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid      <= 1'b0;
      s3_valid      <= 1'b0;
      s2_store_wait <= 1'b0;
      s3_store_wait <= 1'b0;
      s2_scrubbed   <= 1'b0;
      s3_scrubbed   <= 1'b0;
      s2_array      <= 1'b0;
      s3_array      <= 1'b0;
    end else begin
      s2_valid      <= s1_go;
      s2_store_wait <= head_go && (probe_mask != 8'd0);
      s2_scrubbed   <= s1_scrubbed;
      s2_array      <= load_needs_array;
      s3_valid      <= s2_valid;
      s3_store_wait <= s2_store_wait;
      s3_scrubbed   <= s2_scrubbed;
      s3_array      <= s2_array;
    end
  end

  always_ff @(posedge clk) begin
    s2_id       <= s1_id;
    s2_addr     <= s1_addr;
    s2_size     <= s1_size;
    s2_window   <= s1_window;
    s3_id       <= s2_id;
    s3_addr     <= s2_addr;
    s3_size     <= s2_size;
    s3_window   <= s2_window;
  end

  assign use_corrected = s3_scrubbed;

  // --------------------------------------------------------------------------
  // S3: fill buffer state this cycle
  // --------------------------------------------------------------------------
  // The miss decision must see the fill buffers as they are in S3, so a miss
  // one cycle behind another miss to the same line joins its fill. The line
  // compare is made in S2 against the buffers and against the allocation made
  // by S3 in that cycle, then masked with the buffers still busy in S3.
  logic [FILLS-1:0] line_match_next;
  logic [FILLS-1:0] set_match_next;
  logic [FILLS-1:0] line_match_q;
  logic [FILLS-1:0] set_match_q;
  logic [FILLS-1:0] fill_match;
  logic [1:0]       match_index;
  logic [1:0]       free_index;
  logic [3:0]       targeted;
  logic             allocate_now;

  always_comb begin
    for (int index = 0; index < FILLS; index++) begin
      line_match_next[index] = (fill_busy[index] && fill_line[index] == s2_addr[31:6])
                            || (fill_allocate[index] && s3_addr[31:6] == s2_addr[31:6]);
      set_match_next[index]  = (fill_busy[index] && fill_line[index][11:6] == s2_addr[11:6])
                            || (fill_allocate[index] && s3_addr[11:6] == s2_addr[11:6]);
    end
  end

  always_ff @(posedge clk) begin
    line_match_q <= line_match_next;
    set_match_q  <= set_match_next;
  end

  always_comb begin
    targeted    = '0;
    match_index = 2'd0;
    free_index  = 2'd0;
    for (int index = 0; index < FILLS; index++) begin
      fill_match[index] = fill_busy[index] && line_match_q[index];
      if (fill_busy[index] && set_match_q[index]) begin
        targeted[fill_victim[index]] = 1'b1;
      end
    end
    for (int index = FILLS - 1; index >= 0; index--) begin
      if (fill_match[index]) begin
        match_index = 2'(index);
      end
      if (fill_free[index]) begin
        free_index = 2'(index);
      end
    end
  end

  logic [FILLS-1:0] line_match_exact;

  always_comb begin
    for (int index = 0; index < FILLS; index++) begin
      line_match_exact[index] = fill_line[index] == s3_addr[31:6];
    end
  end

  assign plru_set     = s3_addr[11:6];
  assign plru_allowed = ~victim_exclude & ~targeted;

  fill_match_exact : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(s3_valid && (fill_match != (fill_busy & line_match_exact))));
  assign plru_invalid = invalid_ways;

  // --------------------------------------------------------------------------
  // S3: classification
  // --------------------------------------------------------------------------
  logic cached_path;
  logic maint_needed;
  logic maint_now;
  logic miss;

  assign cached_path = s3_valid && !s3_store_wait && s3_array;

  // A replay after a scrub uses the corrected tag and word, so a permanent
  // fault is scrubbed once and never loops. Uncorrectable data always
  // invalidates, because the line may not stay valid beside a new fill.
  assign maint_needed = (tag_error_any && !s3_scrubbed)
                     || hit_uncorrectable
                     || (hit_correctable && !s3_scrubbed);
  assign maint_now    = cached_path && maint_needed && !maint_busy;
  assign miss         = cached_path && !maint_needed && !hit;
  assign allocate_now = miss && !(|fill_match) && victim_valid && (|fill_free);

  // A load that finds the engine busy and sees only correctable errors is
  // counted and marked scrubbed, so its replay uses the corrected tag and word
  // and other scrubs cannot starve it. An uncorrectable error still waits for
  // its own invalidation.
  logic scrub_deferred;

  assign scrub_deferred = cached_path && maint_needed && maint_busy
                       && !(|tag_uncorrectable_ways) && !hit_uncorrectable;

  assign s3_out_valid    = s3_valid;
  assign s3_out_id       = s3_id;
  assign s3_out_scrubbed = s3_scrubbed || maint_now || scrub_deferred;

  assign park_store  = s3_valid && s3_store_wait;
  assign park_engine = cached_path && maint_needed;
  assign park_fill   = miss && !(|fill_match) && !allocate_now;
  assign attach      = miss && ((|fill_match) || allocate_now);
  assign attach_fill = (|fill_match) ? match_index : free_index;

  // Uncached and window loads start in age order within their class, and a
  // window load starts only once the last configuration write has settled.
  logic side_path;
  logic side_clear;

  assign side_path   = s3_valid && !s3_store_wait && !s3_array;
  assign side_clear  = side_idle && side_in_order[s3_id] && (!s3_window || window_settled);
  assign side_start  = side_path && side_clear;
  assign park_side   = side_path && !side_clear;
  assign side_taken  = side_start;
  assign side_id     = s3_id;
  assign side_addr   = s3_addr;
  assign side_size   = s3_size;
  assign side_window = s3_window;

  assign maint_request = maint_now;
  assign maint_addr    = s3_addr[31:3];

  assign hit_valid = cached_path && !maint_needed && hit;
  assign hit_id    = s3_id;
  assign hit_data  = hit_word;

  assign plru_hit_valid = hit_valid;
  assign plru_hit_set   = s3_addr[11:6];
  assign plru_hit_way   = hit_way;

  always_comb begin
    fill_allocate = '0;
    for (int index = 0; index < FILLS; index++) begin
      fill_allocate[index] = allocate_now && (free_index == 2'(index));
    end
  end

  assign allocate_line     = s3_addr[31:6];
  assign allocate_victim   = victim_way;
  assign allocate_critical = s3_addr[5:3];

  // Events of passes that act on what they saw
  logic counted;

  assign counted          = maint_now || scrub_deferred || (cached_path && !maint_needed);
  assign ev_correctable   = counted && ((|tag_correctable_ways) || hit_correctable);
  assign ev_uncorrectable = counted && ((|tag_uncorrectable_ways) || hit_uncorrectable);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  one_way_per_line : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(cached_path && ((clean_match & (clean_match - 4'd1)) != 4'd0)));

  allocate_absent_line : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(allocate_now && (clean_match != 4'd0)));

  lookup_in_step : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(cached_path && lookup_addr != s3_addr[31:3]));

endmodule
