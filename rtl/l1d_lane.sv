// ============================================================================
// l1d_lane.sv : one cache control lane
// ============================================================================

module l1d_lane
  import l1d_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // core port
  input  logic              req_valid,
  output logic              req_ready,
  input  logic              req_write,
  input  logic              req_uncached,
  input  logic [1:0]        req_size,
  input  logic [2:0]        req_id,
  input  logic [31:0]       req_addr,
  input  logic [63:0]       req_wdata,
  output logic              rsp_valid,
  output logic [2:0]        rsp_id,
  output logic [63:0]       rsp_rdata,
  output logic              rsp_error,

  // tag arrays
  output logic [3:0]        tag_ce,
  output logic [3:0]        tag_we,
  output logic [5:0]        tag_addr,
  output logic [27:0]       tag_wdata,
  input  logic [3:0][27:0]  tag_rdata,

  // data and check arrays
  output logic [7:0]        data_ce,
  output logic [7:0]        data_we,
  output logic [1:0][7:0]   bank_addr,
  output logic [1:0][63:0]  data_wdata,
  input  logic [7:0][63:0]  data_rdata,
  output logic [1:0]        check_ce,
  output logic [1:0]        check_we,
  output logic [1:0][31:0]  check_wdata,
  input  logic [1:0][31:0]  check_rdata,

  // AXI
  output logic              arvalid,
  input  logic              arready,
  output logic [1:0]        arid,
  output logic [31:0]       araddr,
  output logic [7:0]        arlen,
  output logic [2:0]        arsize,
  output logic [1:0]        arburst,
  input  logic              rvalid,
  output logic              rready,
  input  logic [1:0]        rid,
  input  logic [63:0]       rdata,
  input  logic [1:0]        rresp,
  input  logic              rlast,
  output logic              awvalid,
  input  logic              awready,
  output logic [31:0]       awaddr,
  output logic [2:0]        awsize,
  output logic              wvalid,
  input  logic              wready,
  output logic [63:0]       wdata,
  output logic [7:0]        wstrb,
  input  logic              bvalid,
  output logic              bready,
  input  logic [1:0]        bresp,

  // configuration and events
  output logic              cfg_wr_valid,
  output logic [5:0]        cfg_wr_index,
  output logic [15:0]       cfg_wr_data,
  output logic              cfg_rd_valid,
  output logic [5:0]        cfg_rd_index,
  input  logic [15:0]       cfg_rd_data,
  output logic              ev_correctable,
  output logic              ev_uncorrectable,
  output logic [1:0]        ev_axi_error
);

  localparam int FILLS = NUM_FILL_BUFFERS;

  // --------------------------------------------------------------------------
  // Wires
  // --------------------------------------------------------------------------
  // queue head
  logic        head_valid;
  logic        head_write;
  logic        head_uncached;
  logic        head_window;
  logic [1:0]  head_size;
  logic [2:0]  head_id;
  logic [31:0] head_addr;
  logic [63:0] head_wdata;
  logic        head_pop;
  logic        store_accept;

  // replay
  logic        replay_valid;
  logic [2:0]  replay_id;
  logic [31:0] replay_addr;
  logic [1:0]  replay_size;
  logic        replay_uncached;
  logic        replay_window;
  logic        replay_scrubbed;
  logic        replay_take;

  // load table
  logic        alloc_valid;
  logic [2:0]  alloc_id;
  logic [31:0] alloc_addr;
  logic [1:0]  alloc_size;
  logic        alloc_uncached;
  logic        alloc_window;
  logic [7:0]  alloc_wait_mask;
  logic [7:0]        load_valid;
  logic [7:0][31:6]  load_line;
  logic [7:0]        load_uncached;
  logic [7:0]        load_window;
  logic [7:0]        load_masked;
  logic              answer_valid;
  logic [2:0]        answer_id;
  logic [1:0]        answer_fill;
  logic [2:0]        answer_word;
  logic              answer_error;
  logic [63:0]       answer_data;
  logic              free_valid;
  logic [2:0]        free_id;
  logic [7:0]        load_freed;
  logic              answer_waiting;
  logic [7:0]        side_in_order;

  // S3 outcome
  logic        s3_out_valid;
  logic [2:0]  s3_out_id;
  logic        s3_out_scrubbed;
  logic        park_store;
  logic        park_engine;
  logic        park_fill;
  logic        park_side;
  logic        attach;
  logic [1:0]  attach_fill;
  logic        side_taken;

  // store buffer
  logic [31:6] probe_line;
  logic        probe_uncached;
  logic        probe_window;
  logic [7:0]  probe_mask;
  logic [7:0]  store_freed;
  logic        store_request;
  logic [31:3] store_engine_addr;
  logic [63:0] store_engine_data;
  logic [7:0]  store_engine_mask;
  logic [2:0]  store_engine_entry;
  logic        store_grant;
  logic        store_done;
  logic [2:0]  store_done_entry;
  logic        write_free;
  logic        write_issue;
  logic [31:0] write_addr;
  logic [2:0]  write_size;
  logic [63:0] write_data;
  logic [7:0]  write_strobe;

  // configuration
  logic        config_start;
  logic [3:0]  config_value;
  logic        config_busy;
  logic        config_done;
  logic        cfg_write_valid;
  logic [5:0]  cfg_write_index;
  logic [15:0] cfg_write_data;
  logic [3:0]  way_disable;
  logic [3:0]  victim_exclude;
  logic        window_settled;
  logic [3:0]  fill_targets;
  logic        wayoff_request;
  logic [3:0]  wayoff_ways;
  logic        wayoff_done;

  // engine
  logic        init_active_next;
  logic        maint_request;
  logic [31:3] maint_addr;
  logic        maint_busy;
  logic [1:0]  install_fill;
  logic [2:0]  install_word;
  logic [63:0] install_data;
  logic [FILLS-1:0] install_done;
  logic        plru_install_valid;
  logic [5:0]  plru_install_set;
  logic [1:0]  plru_install_way;
  logic        load_request;
  logic        load_needs_array;
  logic [31:3] load_addr;
  logic        load_grant;
  logic        engine_s3;
  logic        engine_use_corrected;
  logic        engine_ev_correctable;
  logic        engine_ev_uncorrectable;

  // lookup
  logic [31:3] lookup_s1_addr;
  logic [3:0]  lookup_s1_ways;
  logic        use_corrected;
  logic        load_use_corrected;
  logic [31:3] lookup_addr;
  logic        tag_error_any;
  logic [1:0]  error_way;
  logic        error_correctable;
  logic [20:0] error_info;
  logic [3:0]  tag_correctable_ways;
  logic [3:0]  tag_uncorrectable_ways;
  logic [3:0]  clean_match;
  logic [3:0]  invalid_ways;
  logic        hit;
  logic [1:0]  hit_way;
  logic        hit_correctable;
  logic        hit_uncorrectable;
  logic [63:0] hit_word;
  logic [31:0] check_row;

  // victim choice
  logic [5:0]  plru_set;
  logic [3:0]  plru_allowed;
  logic [3:0]  plru_invalid;
  logic        victim_valid;
  logic [1:0]  victim_way;
  logic        plru_hit_valid;
  logic [5:0]  plru_hit_set;
  logic [1:0]  plru_hit_way;

  // fill buffers
  logic [FILLS-1:0]            fill_allocate;
  logic [31:6]                 allocate_line;
  logic [1:0]                  allocate_victim;
  logic [2:0]                  allocate_critical;
  logic [FILLS-1:0]            fill_busy;
  logic [FILLS-1:0]            fill_free;
  logic [FILLS-1:0]            fill_freed;
  logic [FILLS-1:0]            fill_targeting;
  logic [FILLS-1:0][31:6]      fill_line;
  logic [FILLS-1:0][1:0]       fill_victim;
  logic [FILLS-1:0][2:0]       fill_critical;
  logic [FILLS-1:0][7:0]       fill_beat_valid;
  logic [FILLS-1:0][7:0]       fill_beat_error;
  logic [FILLS-1:0][7:0][63:0] fill_words;
  logic [FILLS-1:0]            fill_ar_request;
  logic [FILLS-1:0]            fill_ar_grant;
  logic [FILLS-1:0]            install_request;
  logic [FILLS-1:0]            fill_attached;

  // side path and AXI
  logic        side_start;
  logic [2:0]  side_id;
  logic [31:0] side_addr;
  logic [1:0]  side_size;
  logic        side_window;
  logic        side_idle;
  logic        side_ar_request;
  logic [31:0] side_ar_addr;
  logic [1:0]  side_ar_size;
  logic        side_ar_grant;
  logic        r_valid;
  logic [1:0]  r_id;
  logic [63:0] r_data;
  logic        r_error;
  logic        r_last;
  logic        b_valid;

  logic        hit_valid;
  logic [2:0]  hit_id;
  logic [63:0] hit_data;
  logic        pipeline_ev_correctable;
  logic        pipeline_ev_uncorrectable;

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  l1d_lane_input_queue u_queue (
    .clk              (clk),
    .rst              (rst),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_write        (req_write),
    .req_uncached     (req_uncached),
    .req_size         (req_size),
    .req_id           (req_id),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .walk_active_next (init_active_next),
    .answer_waiting   (answer_waiting),
    .head_valid       (head_valid),
    .head_write       (head_write),
    .head_uncached    (head_uncached),
    .head_window      (head_window),
    .head_size        (head_size),
    .head_id          (head_id),
    .head_addr        (head_addr),
    .head_wdata       (head_wdata),
    .head_pop         (head_pop)
  );

  // --------------------------------------------------------------------------
  // Load issue and classification
  // --------------------------------------------------------------------------
  l1d_lane_pipeline #(.FILLS(FILLS)) u_pipeline (
    .clk                    (clk),
    .rst                    (rst),
    .head_valid             (head_valid),
    .head_write             (head_write),
    .head_uncached          (head_uncached),
    .head_window            (head_window),
    .head_size              (head_size),
    .head_id                (head_id),
    .head_addr              (head_addr),
    .store_accept           (store_accept),
    .head_pop               (head_pop),
    .replay_valid           (replay_valid),
    .replay_id              (replay_id),
    .replay_addr            (replay_addr),
    .replay_size            (replay_size),
    .replay_uncached        (replay_uncached),
    .replay_window          (replay_window),
    .replay_scrubbed        (replay_scrubbed),
    .replay_take            (replay_take),
    .load_request           (load_request),
    .load_needs_array       (load_needs_array),
    .load_addr              (load_addr),
    .load_grant             (load_grant),
    .probe_line             (probe_line),
    .probe_uncached         (probe_uncached),
    .probe_window           (probe_window),
    .probe_mask             (probe_mask),
    .alloc_valid            (alloc_valid),
    .alloc_id               (alloc_id),
    .alloc_addr             (alloc_addr),
    .alloc_size             (alloc_size),
    .alloc_uncached         (alloc_uncached),
    .alloc_window           (alloc_window),
    .alloc_wait_mask        (alloc_wait_mask),
    .way_disable            (way_disable),
    .victim_exclude         (victim_exclude),
    .lookup_addr            (lookup_addr),
    .tag_error_any          (tag_error_any),
    .tag_correctable_ways   (tag_correctable_ways),
    .tag_uncorrectable_ways (tag_uncorrectable_ways),
    .clean_match            (clean_match),
    .invalid_ways           (invalid_ways),
    .hit                    (hit),
    .hit_way                (hit_way),
    .hit_correctable        (hit_correctable),
    .hit_uncorrectable      (hit_uncorrectable),
    .hit_word               (hit_word),
    .use_corrected          (load_use_corrected),
    .fill_busy              (fill_busy),
    .fill_free              (fill_free),
    .fill_line              (fill_line),
    .fill_victim            (fill_victim),
    .fill_allocate          (fill_allocate),
    .allocate_line          (allocate_line),
    .allocate_victim        (allocate_victim),
    .allocate_critical      (allocate_critical),
    .plru_set               (plru_set),
    .plru_allowed           (plru_allowed),
    .plru_invalid           (plru_invalid),
    .victim_valid           (victim_valid),
    .victim_way             (victim_way),
    .plru_hit_valid         (plru_hit_valid),
    .plru_hit_set           (plru_hit_set),
    .plru_hit_way           (plru_hit_way),
    .maint_busy             (maint_busy),
    .maint_request          (maint_request),
    .maint_addr             (maint_addr),
    .side_idle              (side_idle),
    .side_in_order          (side_in_order),
    .window_settled         (window_settled),
    .side_start             (side_start),
    .side_id                (side_id),
    .side_addr              (side_addr),
    .side_size              (side_size),
    .side_window            (side_window),
    .s3_out_valid           (s3_out_valid),
    .s3_out_id              (s3_out_id),
    .s3_out_scrubbed        (s3_out_scrubbed),
    .park_store             (park_store),
    .park_engine            (park_engine),
    .park_fill              (park_fill),
    .park_side              (park_side),
    .attach                 (attach),
    .attach_fill            (attach_fill),
    .side_taken             (side_taken),
    .hit_valid              (hit_valid),
    .hit_id                 (hit_id),
    .hit_data               (hit_data),
    .ev_correctable         (pipeline_ev_correctable),
    .ev_uncorrectable       (pipeline_ev_uncorrectable)
  );

  // --------------------------------------------------------------------------
  // In-flight loads
  // --------------------------------------------------------------------------
  always_comb begin
    load_freed = '0;
    load_freed[free_id] = free_valid;
  end

  l1d_lane_load_table #(.FILLS(FILLS)) u_load_table (
    .clk             (clk),
    .rst             (rst),
    .alloc_valid     (alloc_valid),
    .alloc_id        (alloc_id),
    .alloc_addr      (alloc_addr),
    .alloc_size      (alloc_size),
    .alloc_uncached  (alloc_uncached),
    .alloc_window    (alloc_window),
    .alloc_wait_mask (alloc_wait_mask),
    .s3_valid        (s3_out_valid),
    .s3_id           (s3_out_id),
    .s3_scrubbed     (s3_out_scrubbed),
    .s3_park_store   (park_store),
    .s3_park_engine  (park_engine),
    .s3_park_fill    (park_fill),
    .s3_park_side    (park_side),
    .s3_attach       (attach),
    .s3_fill         (attach_fill),
    .s3_side         (side_taken),
    .store_freed     (store_freed),
    .maint_busy      (maint_busy),
    .fill_free_any   (|fill_free),
    .side_idle       (side_idle),
    .window_settled  (window_settled),
    .free_valid      (free_valid),
    .free_id         (free_id),
    .replay_valid    (replay_valid),
    .replay_id       (replay_id),
    .replay_addr     (replay_addr),
    .replay_size     (replay_size),
    .replay_uncached (replay_uncached),
    .replay_window   (replay_window),
    .replay_scrubbed (replay_scrubbed),
    .replay_take     (replay_take),
    .fill_beat_valid (fill_beat_valid),
    .fill_beat_error (fill_beat_error),
    .answer_valid    (answer_valid),
    .answer_id       (answer_id),
    .answer_fill     (answer_fill),
    .answer_word     (answer_word),
    .answer_error    (answer_error),
    .load_valid      (load_valid),
    .load_line       (load_line),
    .load_uncached   (load_uncached),
    .load_window     (load_window),
    .masked_entries  (load_masked),
    .fill_attached   (fill_attached),
    .side_in_order   (side_in_order)
  );

  // --------------------------------------------------------------------------
  // Store buffer
  // --------------------------------------------------------------------------
  l1d_lane_store_buffer #(.FILLS(FILLS)) u_store_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .store_valid       (head_valid && head_write),
    .store_uncached    (head_uncached),
    .store_window      (head_window),
    .store_size        (head_size),
    .store_addr        (head_addr),
    .store_wdata       (head_wdata),
    .store_accept      (store_accept),
    .probe_line        (probe_line),
    .probe_uncached    (probe_uncached),
    .probe_window      (probe_window),
    .probe_mask        (probe_mask),
    .load_valid        (load_valid),
    .load_line         (load_line),
    .load_uncached     (load_uncached),
    .load_window       (load_window),
    .load_masked       (load_masked),
    .load_freed        (load_freed),
    .attach_valid      (attach),
    .attach_id         (s3_out_id),
    .attach_fill       (attach_fill),
    .fill_busy         (fill_busy),
    .fill_freed        (fill_freed),
    .fill_line         (fill_line),
    .cached_mode       (way_disable != 4'hF),
    .config_busy       (config_busy),
    .window_settled    (window_settled),
    .engine_request    (store_request),
    .engine_addr       (store_engine_addr),
    .engine_data       (store_engine_data),
    .engine_mask       (store_engine_mask),
    .engine_entry      (store_engine_entry),
    .engine_grant      (store_grant),
    .engine_done       (store_done),
    .engine_done_entry (store_done_entry),
    .write_free        (write_free),
    .write_issue       (write_issue),
    .write_addr        (write_addr),
    .write_size        (write_size),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .b_valid           (b_valid),
    .config_start      (config_start),
    .config_value      (config_value),
    .config_done       (config_done),
    .cfg_write_valid   (cfg_write_valid),
    .cfg_write_index   (cfg_write_index),
    .cfg_write_data    (cfg_write_data),
    .freed             (store_freed)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  always_comb begin
    fill_targets = '0;
    for (int index = 0; index < FILLS; index++) begin
      if (fill_targeting[index]) begin
        fill_targets[fill_victim[index]] = 1'b1;
      end
    end
  end

  l1d_lane_config u_config (
    .clk            (clk),
    .rst            (rst),
    .start          (config_start),
    .start_value    (config_value),
    .busy           (config_busy),
    .done           (config_done),
    .fill_targets   (fill_targets),
    .wayoff_request (wayoff_request),
    .wayoff_ways    (wayoff_ways),
    .wayoff_done    (wayoff_done),
    .way_disable    (way_disable),
    .victim_exclude (victim_exclude),
    .write_valid    (cfg_write_valid),
    .write_index    (cfg_write_index),
    .write_data     (cfg_write_data),
    .cfg_wr_valid   (cfg_wr_valid),
    .cfg_wr_index   (cfg_wr_index),
    .cfg_wr_data    (cfg_wr_data),
    .window_settled (window_settled)
  );

  // --------------------------------------------------------------------------
  // Array engine
  // --------------------------------------------------------------------------
  l1d_lane_engine #(.FILLS(FILLS)) u_engine (
    .clk                    (clk),
    .rst                    (rst),
    .way_disable            (way_disable),
    .wayoff_request         (wayoff_request),
    .wayoff_ways            (wayoff_ways),
    .wayoff_done            (wayoff_done),
    .init_active_next       (init_active_next),
    .maint_request          (maint_request),
    .maint_addr             (maint_addr),
    .maint_busy             (maint_busy),
    .install_request        (install_request),
    .fill_line              (fill_line),
    .fill_victim            (fill_victim),
    .install_fill           (install_fill),
    .install_word           (install_word),
    .install_data           (install_data),
    .install_done           (install_done),
    .plru_install_valid     (plru_install_valid),
    .plru_install_set       (plru_install_set),
    .plru_install_way       (plru_install_way),
    .store_request          (store_request),
    .store_addr             (store_engine_addr),
    .store_data             (store_engine_data),
    .store_mask             (store_engine_mask),
    .store_entry            (store_engine_entry),
    .store_grant            (store_grant),
    .store_done             (store_done),
    .store_done_entry       (store_done_entry),
    .load_request           (load_request),
    .load_needs_array       (load_needs_array),
    .load_addr              (load_addr),
    .load_grant             (load_grant),
    .lookup_addr            (lookup_s1_addr),
    .lookup_ways            (lookup_s1_ways),
    .engine_s3              (engine_s3),
    .engine_use_corrected   (engine_use_corrected),
    .tag_error_any          (tag_error_any),
    .error_way              (error_way),
    .error_correctable      (error_correctable),
    .error_info             (error_info),
    .tag_correctable_ways   (tag_correctable_ways),
    .tag_uncorrectable_ways (tag_uncorrectable_ways),
    .hit                    (hit),
    .hit_way                (hit_way),
    .hit_correctable        (hit_correctable),
    .hit_uncorrectable      (hit_uncorrectable),
    .hit_word               (hit_word),
    .check_row              (check_row),
    .tag_ce                 (tag_ce),
    .tag_we                 (tag_we),
    .tag_addr               (tag_addr),
    .tag_wdata              (tag_wdata),
    .data_ce                (data_ce),
    .data_we                (data_we),
    .bank_addr              (bank_addr),
    .data_wdata             (data_wdata),
    .check_ce               (check_ce),
    .check_we               (check_we),
    .check_wdata            (check_wdata),
    .ev_correctable         (engine_ev_correctable),
    .ev_uncorrectable       (engine_ev_uncorrectable)
  );

  // --------------------------------------------------------------------------
  // Lookup datapath
  // --------------------------------------------------------------------------
  assign use_corrected = engine_s3 ? engine_use_corrected : load_use_corrected;

  l1d_lane_lookup u_lookup (
    .clk                    (clk),
    .s1_addr                (lookup_s1_addr),
    .s1_ways                (lookup_s1_ways),
    .tag_rdata              (tag_rdata),
    .data_rdata             (data_rdata),
    .check_rdata            (check_rdata),
    .use_corrected          (use_corrected),
    .s3_addr                (lookup_addr),
    .tag_error_any          (tag_error_any),
    .error_way              (error_way),
    .error_correctable      (error_correctable),
    .error_info             (error_info),
    .tag_correctable_ways   (tag_correctable_ways),
    .tag_uncorrectable_ways (tag_uncorrectable_ways),
    .clean_match            (clean_match),
    .invalid_ways           (invalid_ways),
    .hit                    (hit),
    .hit_way                (hit_way),
    .hit_correctable        (hit_correctable),
    .hit_uncorrectable      (hit_uncorrectable),
    .hit_word               (hit_word),
    .check_row              (check_row)
  );

  // --------------------------------------------------------------------------
  // Pseudo-LRU
  // --------------------------------------------------------------------------
  l1d_lane_plru u_plru (
    .clk           (clk),
    .rst           (rst),
    .read_set      (plru_set),
    .allowed       (plru_allowed),
    .invalid       (plru_invalid),
    .victim_valid  (victim_valid),
    .victim_way    (victim_way),
    .hit_valid     (plru_hit_valid),
    .hit_set       (plru_hit_set),
    .hit_way       (plru_hit_way),
    .install_valid (plru_install_valid),
    .install_set   (plru_install_set),
    .install_way   (plru_install_way)
  );

  // --------------------------------------------------------------------------
  // Fill buffers
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < FILLS; index++) begin : g_fill
    l1d_lane_fill_buffer u_fill (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .allocate          (fill_allocate[index]),
      .allocate_line     (allocate_line),
      .allocate_victim   (allocate_victim),
      .allocate_critical (allocate_critical),
      .ar_request        (fill_ar_request[index]),
      .ar_grant          (fill_ar_grant[index]),
      .beat_valid_in     (r_valid && (r_id == 2'(index))),
      .beat_data         (r_data),
      .beat_error_in     (r_error),
      .beat_last         (r_last),
      .install_request   (install_request[index]),
      .install_done      (install_done[index]),
      .attached_any      (fill_attached[index]),
      .attach_now        (attach && (attach_fill == 2'(index))),
      .busy              (fill_busy[index]),
      .targeting         (fill_targeting[index]),
      .free              (fill_free[index]),
      .freed             (fill_freed[index]),
      .line              (fill_line[index]),
      .victim            (fill_victim[index]),
      .critical          (fill_critical[index]),
      .beat_valid        (fill_beat_valid[index]),
      .beat_error        (fill_beat_error[index]),
      .words             (fill_words[index])
    );
  end

  // Fill storage reads
  always_comb begin
    install_data = '0;
    answer_data  = '0;
    for (int index = 0; index < FILLS; index++) begin
      if (install_fill == 2'(index)) begin
        install_data = fill_words[index][install_word];
      end
      if (answer_fill == 2'(index)) begin
        answer_data = fill_words[index][answer_word];
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI
  // --------------------------------------------------------------------------
  l1d_lane_axi #(.FILLS(FILLS)) u_axi (
    .clk             (clk),
    .rst             (rst),
    .fill_ar_request (fill_ar_request),
    .fill_line       (fill_line),
    .fill_critical   (fill_critical),
    .fill_ar_grant   (fill_ar_grant),
    .side_ar_request (side_ar_request),
    .side_ar_addr    (side_ar_addr),
    .side_ar_size    (side_ar_size),
    .side_ar_grant   (side_ar_grant),
    .write_issue     (write_issue),
    .write_addr      (write_addr),
    .write_size      (write_size),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_free      (write_free),
    .r_valid         (r_valid),
    .r_id            (r_id),
    .r_data          (r_data),
    .r_error         (r_error),
    .r_last          (r_last),
    .b_valid         (b_valid),
    .arvalid         (arvalid),
    .arready         (arready),
    .arid            (arid),
    .araddr          (araddr),
    .arlen           (arlen),
    .arsize          (arsize),
    .arburst         (arburst),
    .rvalid          (rvalid),
    .rready          (rready),
    .rid             (rid),
    .rdata           (rdata),
    .rresp           (rresp),
    .rlast           (rlast),
    .awvalid         (awvalid),
    .awready         (awready),
    .awaddr          (awaddr),
    .awsize          (awsize),
    .wvalid          (wvalid),
    .wready          (wready),
    .wdata           (wdata),
    .wstrb           (wstrb),
    .bvalid          (bvalid),
    .bready          (bready),
    .bresp           (bresp),
    .ev_axi_error    (ev_axi_error)
  );

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  l1d_lane_response u_response (
    .clk               (clk),
    .rst               (rst),
    .hit_valid         (hit_valid),
    .hit_id            (hit_id),
    .hit_data          (hit_data),
    .fill_answer_valid (answer_valid),
    .fill_answer_id    (answer_id),
    .fill_answer_data  (answer_data),
    .fill_answer_error (answer_error),
    .side_start        (side_start),
    .side_id           (side_id),
    .side_addr         (side_addr),
    .side_size         (side_size),
    .side_window       (side_window),
    .side_idle         (side_idle),
    .side_ar_request   (side_ar_request),
    .side_ar_addr      (side_ar_addr),
    .side_ar_size      (side_ar_size),
    .side_ar_grant     (side_ar_grant),
    .r_valid           (r_valid),
    .r_id              (r_id),
    .r_data            (r_data),
    .r_error           (r_error),
    .cfg_rd_valid      (cfg_rd_valid),
    .cfg_rd_index      (cfg_rd_index),
    .cfg_rd_data       (cfg_rd_data),
    .way_disable       (way_disable),
    .rsp_valid         (rsp_valid),
    .rsp_id            (rsp_id),
    .rsp_rdata         (rsp_rdata),
    .rsp_error         (rsp_error),
    .free_valid        (free_valid),
    .free_id           (free_id),
    .answer_waiting    (answer_waiting)
  );

  // --------------------------------------------------------------------------
  // Error events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_correctable   <= 1'b0;
      ev_uncorrectable <= 1'b0;
    end else begin
      ev_correctable   <= pipeline_ev_correctable || engine_ev_correctable;
      ev_uncorrectable <= pipeline_ev_uncorrectable || engine_ev_uncorrectable;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  for (genvar first = 0; first < FILLS; first++) begin : g_fill_check
    for (genvar second = first + 1; second < FILLS; second++) begin : g_pair
      one_fill_per_line : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(fill_busy[first] && fill_busy[second] && fill_line[first] == fill_line[second]));
    end
  end

endmodule
