// ============================================================================
// l1d_lane_engine.sv : array arbiter and serialized array writes
// ============================================================================

module l1d_lane_engine
  import l1d_pkg::*;
#(
  parameter int FILLS = NUM_FILL_BUFFERS
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [3:0]                way_disable,

  // walks
  input  logic                      wayoff_request,
  input  logic [3:0]                wayoff_ways,
  output logic                      wayoff_done,
  output logic                      init_active_next,

  // maintenance from S3
  input  logic                      maint_request,
  input  logic [31:3]               maint_addr,
  output logic                      maint_busy,

  // fill install
  input  logic [FILLS-1:0]          install_request,
  input  logic [FILLS-1:0][31:6]    fill_line,
  input  logic [FILLS-1:0][1:0]     fill_victim,
  output logic [1:0]                install_fill,
  output logic [2:0]                install_word,
  input  logic [63:0]               install_data,
  output logic [FILLS-1:0]          install_done,
  output logic                      plru_install_valid,
  output logic [5:0]                plru_install_set,
  output logic [1:0]                plru_install_way,

  // store drain
  input  logic                      store_request,
  input  logic [31:3]               store_addr,
  input  logic [63:0]               store_data,
  input  logic [7:0]                store_mask,
  input  logic [2:0]                store_entry,
  output logic                      store_grant,
  output logic                      store_done,
  output logic [2:0]                store_done_entry,

  // loads at S1
  input  logic                      load_request,
  input  logic                      load_needs_array,
  input  logic [31:3]               load_addr,
  output logic                      load_grant,

  // lookup
  output logic [31:3]               lookup_addr,
  output logic [3:0]                lookup_ways,
  output logic                      engine_s3,
  output logic                      engine_use_corrected,
  input  logic                      tag_error_any,
  input  logic [1:0]                error_way,
  input  logic                      error_correctable,
  input  logic [20:0]               error_info,
  input  logic [3:0]                tag_correctable_ways,
  input  logic [3:0]                tag_uncorrectable_ways,
  input  logic                      hit,
  input  logic [1:0]                hit_way,
  input  logic                      hit_correctable,
  input  logic                      hit_uncorrectable,
  input  logic [63:0]               hit_word,
  input  logic [31:0]               check_row,

  // arrays
  output logic [3:0]                tag_ce,
  output logic [3:0]                tag_we,
  output logic [5:0]                tag_addr,
  output logic [27:0]               tag_wdata,
  output logic [7:0]                data_ce,
  output logic [7:0]                data_we,
  output logic [1:0][7:0]           bank_addr,
  output logic [1:0][63:0]          data_wdata,
  output logic [1:0]                check_ce,
  output logic [1:0]                check_we,
  output logic [1:0][31:0]          check_wdata,

  // events
  output logic                      ev_correctable,
  output logic                      ev_uncorrectable
);

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_WALK,
    OP_UPDATE,
    OP_INSTALL
  } op_t;

  typedef enum logic [2:0] {
    PHASE_WALK,
    PHASE_READ,
    PHASE_WAIT,
    PHASE_INVALIDATE,
    PHASE_VALIDATE,
    PHASE_FINISH
  } phase_t;

  op_t         op;
  phase_t      phase;

  // Operation registers
  logic [31:3] op_addr;
  logic [63:0] op_data;
  logic [7:0]  op_mask;
  logic        op_store;
  logic [2:0]  op_entry;
  logic        op_retried;
  logic [1:0]  op_fill;
  logic [31:6] op_line;
  logic [1:0]  op_victim;
  logic        walk_init;
  logic [3:0]  walk_ways;
  logic [7:0]  walk_step;
  logic [3:0]  read_count;
  logic [3:0]  result_count;
  logic        maint_pending;
  logic        init_active;
  logic [31:3] maint_pending_addr;

  // Reads in flight
  logic        s2_valid;
  logic        s2_install;
  logic [2:0]  s2_word;
  logic        s3_valid;
  logic        s3_install;
  logic [2:0]  s3_word;

  // Write intent (S3 result or walk step), encoded the next cycle
  logic        intent_valid;
  logic        intent_tag;
  logic [1:0]  intent_way;
  logic [5:0]  intent_set;
  logic [20:0] intent_info;
  logic        intent_bank;
  logic [7:0]  intent_row;
  logic [63:0] intent_word;
  logic [31:0] intent_check_row;
  logic        intent_last;
  logic        intent_retry;
  logic        intent_clear;

  // Write register, drives the arrays
  logic [3:0]  write_tag_we;
  logic [5:0]  write_tag_set;
  logic [27:0] write_tag_data;
  logic        write_data_valid;
  logic [3:0]  write_data_we;
  logic        write_data_bank;
  logic [7:0]  write_data_row;
  logic [63:0] write_data_word;
  logic [31:0] write_check_row;
  logic        write_last;
  logic        write_retry;
  logic        write_check_clear;

  // --------------------------------------------------------------------------
  // Resources taken by this cycle's write
  // --------------------------------------------------------------------------
  logic       write_tag_busy;
  logic [1:0] write_bank_busy;

  assign write_tag_busy     = |write_tag_we;
  assign write_bank_busy[0] = (write_data_valid && !write_data_bank) || write_check_clear;
  assign write_bank_busy[1] = (write_data_valid && write_data_bank) || write_check_clear;

  // --------------------------------------------------------------------------
  // Engine reads
  // --------------------------------------------------------------------------
  // Fill words are read in the order 0 1 2 3 5 4 7 6, so a read never meets
  // the write of the same bank issued four reads earlier.
  logic [2:0]  install_read_word;
  logic [31:3] install_read_addr;
  logic        read_update;
  logic        read_install;
  logic        engine_read;

  assign install_read_word = {read_count[2:1], read_count[0] ^ read_count[2]};
  assign install_read_addr = {op_line, install_read_word};

  assign read_update  = (op == OP_UPDATE) && (phase == PHASE_READ)
                     && !write_tag_busy && !write_bank_busy[op_addr[3]];
  assign read_install = (op == OP_INSTALL) && (phase == PHASE_READ)
                     && !write_bank_busy[install_read_word[0]];
  assign engine_read  = read_update || read_install;

  // --------------------------------------------------------------------------
  // Load grant
  // --------------------------------------------------------------------------
  logic load_array;

  assign load_grant = load_request && !engine_read
                   && (!load_needs_array || (!write_tag_busy && !write_bank_busy[load_addr[3]]));
  assign load_array = load_grant && load_needs_array;

  // --------------------------------------------------------------------------
  // Array drive
  // --------------------------------------------------------------------------
  logic [31:3] read_addr;
  logic        read_tags;
  logic        read_data;
  logic        read_any;
  logic [3:0]  read_ways;

  always_comb begin
    if (read_update) begin
      read_addr = op_addr;
    end else if (read_install) begin
      read_addr = install_read_addr;
    end else begin
      read_addr = load_addr;
    end
  end

  assign read_tags = read_update || load_array;
  assign read_data = read_update || load_array;
  assign read_any  = engine_read || load_array;
  assign read_ways = ~way_disable;

  assign lookup_addr = read_addr;
  assign lookup_ways = read_ways;

  assign tag_ce    = write_tag_we | ({4{read_tags}} & read_ways);
  assign tag_we    = write_tag_we;
  assign tag_addr  = write_tag_busy ? write_tag_set : ({6{read_tags}} & read_addr[11:6]);
  assign tag_wdata = {28{write_tag_busy}} & write_tag_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic read_bank;
      read_bank = read_any && (read_addr[3] == 1'(bank));
      if (write_bank_busy[bank]) begin
        data_ce[4*bank +: 4] = write_data_we;
        data_we[4*bank +: 4] = write_data_we;
        check_ce[bank]       = 1'b1;
        check_we[bank]       = 1'b1;
        bank_addr[bank]      = write_data_row;
        data_wdata[bank]     = {64{write_data_valid}} & write_data_word;
        check_wdata[bank]    = {32{write_data_valid}} & write_check_row;
      end else begin
        data_ce[4*bank +: 4] = {4{read_bank && read_data}} & read_ways;
        data_we[4*bank +: 4] = 4'd0;
        check_ce[bank]       = read_bank;
        check_we[bank]       = 1'b0;
        bank_addr[bank]      = {8{read_bank}} & read_addr[11:4];
        data_wdata[bank]     = '0;
        check_wdata[bank]    = '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation start
  // --------------------------------------------------------------------------
  logic             install_pending;
  logic [1:0]       install_pick;
  logic [31:6]      install_line;
  logic [1:0]       install_victim;
  logic             start_wayoff;
  logic             start_maint;
  logic             start_install;

  always_comb begin
    install_pick   = 2'd0;
    install_line   = fill_line[0];
    install_victim = fill_victim[0];
    for (int index = FILLS - 1; index >= 0; index--) begin
      if (install_request[index]) begin
        install_pick   = 2'(index);
        install_line   = fill_line[index];
        install_victim = fill_victim[index];
      end
    end
  end

  assign install_pending = |install_request;
  assign start_wayoff    = (op == OP_IDLE) && wayoff_request;
  assign start_maint     = (op == OP_IDLE) && !wayoff_request && maint_pending;
  assign start_install   = (op == OP_IDLE) && !wayoff_request && !maint_pending && install_pending;
  assign store_grant     = (op == OP_IDLE) && !wayoff_request && !maint_pending && !install_pending
                        && store_request;

  assign maint_busy = maint_pending || ((op == OP_UPDATE) && !op_store);

  // --------------------------------------------------------------------------
  // S3 decisions for engine reads
  // --------------------------------------------------------------------------
  logic        s3_update;
  logic        s3_install_result;
  logic        tag_fix;
  logic [63:0] merged_word;

  assign s3_update         = s3_valid && !s3_install;
  assign s3_install_result = s3_valid && s3_install;

  // A tag error is repaired first and the read repeated, once per operation
  assign tag_fix = tag_error_any && !op_retried;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      merged_word[8*lane +: 8] = op_mask[lane] ? op_data[8*lane +: 8] : hit_word[8*lane +: 8];
    end
  end

  // Walk step
  logic walk_write;
  logic walk_last;

  assign walk_write = (op == OP_WALK) && (phase == PHASE_WALK) && walk_ways[walk_step[1:0]];
  assign walk_last  = (op == OP_WALK) && (phase == PHASE_WALK) && (walk_step == 8'hFF);

  // Intent
  logic        next_intent_valid;
  logic        next_intent_tag;
  logic [1:0]  next_intent_way;
  logic [5:0]  next_intent_set;
  logic [20:0] next_intent_info;
  logic        next_intent_bank;
  logic [7:0]  next_intent_row;
  logic [63:0] next_intent_word;
  logic        next_intent_last;
  logic        next_intent_retry;
  logic        next_intent_clear;

  always_comb begin
    next_intent_valid = 1'b0;
    next_intent_tag   = 1'b1;
    next_intent_way   = 2'd0;
    next_intent_set   = op_addr[11:6];
    next_intent_info  = '0;
    next_intent_bank  = op_addr[3];
    next_intent_row   = op_addr[11:4];
    next_intent_word  = merged_word;
    next_intent_last  = 1'b0;
    next_intent_retry = 1'b0;
    next_intent_clear = 1'b0;
    ev_correctable    = 1'b0;
    ev_uncorrectable  = 1'b0;

    // The init walk also writes check row s of both banks to zero, because a
    // fill's check row read-modify-write writes back the other ways' bytes,
    // which are unknown after power-up. The data macros stay disabled.
    if (op == OP_WALK && phase == PHASE_WALK) begin
      next_intent_valid = walk_write;
      next_intent_way   = walk_step[1:0];
      next_intent_set   = walk_step[7:2];
      next_intent_row   = walk_step;
      next_intent_last  = walk_last;
      next_intent_clear = walk_init;
    end else if (op == OP_INSTALL && phase == PHASE_INVALIDATE) begin
      next_intent_valid = 1'b1;
      next_intent_way   = op_victim;
      next_intent_set   = op_line[11:6];
    end else if (op == OP_INSTALL && phase == PHASE_VALIDATE && result_count == 4'd8) begin
      next_intent_valid = 1'b1;
      next_intent_way   = op_victim;
      next_intent_set   = op_line[11:6];
      next_intent_info  = {1'b1, op_line[31:12]};
      next_intent_last  = 1'b1;
    end else if (s3_install_result) begin
      next_intent_valid = 1'b1;
      next_intent_tag   = 1'b0;
      next_intent_way   = op_victim;
      next_intent_bank  = s3_word[0];
      next_intent_row   = {op_line[11:6], s3_word[2:1]};
      next_intent_word  = install_data;
    end else if (s3_update) begin
      if (tag_fix) begin
        next_intent_valid = 1'b1;
        next_intent_way   = error_way;
        next_intent_info  = error_correctable ? error_info : 21'd0;
        next_intent_retry = 1'b1;
        ev_correctable    = op_store && error_correctable;
        ev_uncorrectable  = op_store && !error_correctable;
      end else begin
        next_intent_last = 1'b1;
        ev_correctable   = op_store && ((|tag_correctable_ways) || hit_correctable);
        ev_uncorrectable = op_store && ((|tag_uncorrectable_ways) || hit_uncorrectable);
        if (hit && hit_uncorrectable) begin
          next_intent_valid = 1'b1;
          next_intent_way   = hit_way;
        end else if (hit && (op_mask != 8'd0 || hit_correctable)) begin
          next_intent_valid = 1'b1;
          next_intent_tag   = 1'b0;
          next_intent_way   = hit_way;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  logic operation_done;

  assign operation_done = write_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      op            <= OP_WALK;
      phase         <= PHASE_WALK;
      walk_init     <= 1'b1;
      walk_ways     <= 4'hF;
      walk_step     <= '0;
      op_store      <= 1'b0;
      op_retried    <= 1'b0;
      op_entry      <= '0;
      op_fill       <= '0;
      op_victim     <= '0;
      op_mask       <= '0;
      read_count    <= '0;
      result_count  <= '0;
      maint_pending <= 1'b0;
      init_active   <= 1'b1;
      s2_valid      <= 1'b0;
      s3_valid      <= 1'b0;
      s2_install    <= 1'b0;
      s3_install    <= 1'b0;
    end else begin
      s2_valid   <= engine_read;
      s2_install <= read_install;
      s3_valid   <= s2_valid;
      s3_install <= s2_install;

      if (maint_request && !maint_busy) begin
        maint_pending <= 1'b1;
      end

      if (s3_install_result) begin
        result_count <= result_count + 4'd1;
      end

      case (op)
        OP_IDLE: begin
          op_retried   <= 1'b0;
          read_count   <= '0;
          result_count <= '0;
          if (start_wayoff) begin
            op        <= OP_WALK;
            phase     <= PHASE_WALK;
            walk_init <= 1'b0;
            walk_ways <= wayoff_ways;
            walk_step <= '0;
          end else if (start_maint) begin
            op            <= OP_UPDATE;
            phase         <= PHASE_READ;
            op_store      <= 1'b0;
            op_mask       <= '0;
            maint_pending <= 1'b0;
          end else if (start_install) begin
            op        <= OP_INSTALL;
            phase     <= PHASE_INVALIDATE;
            op_fill   <= install_pick;
            op_victim <= install_victim;
          end else if (store_grant) begin
            op       <= OP_UPDATE;
            phase    <= PHASE_READ;
            op_store <= 1'b1;
            op_mask  <= store_mask;
            op_entry <= store_entry;
          end
        end

        OP_WALK: begin
          if (phase == PHASE_WALK) begin
            walk_step <= walk_step + 8'd1;
            if (walk_last) begin
              phase <= PHASE_FINISH;
            end
          end else if (operation_done) begin
            op          <= OP_IDLE;
            init_active <= 1'b0;
          end
        end

        OP_UPDATE: begin
          if (phase == PHASE_READ && read_update) begin
            phase <= PHASE_WAIT;
          end else if (phase == PHASE_WAIT && s3_update) begin
            phase <= PHASE_FINISH;
          end else if (phase == PHASE_FINISH && write_retry) begin
            phase      <= PHASE_READ;
            op_retried <= 1'b1;
          end else if (phase == PHASE_FINISH && operation_done) begin
            op <= OP_IDLE;
          end
        end

        OP_INSTALL: begin
          if (phase == PHASE_INVALIDATE) begin
            phase <= PHASE_READ;
          end else if (phase == PHASE_READ && read_install) begin
            read_count <= read_count + 4'd1;
            if (read_count == 4'd7) begin
              phase <= PHASE_VALIDATE;
            end
          end else if (phase == PHASE_VALIDATE && result_count == 4'd8) begin
            phase <= PHASE_FINISH;
          end else if (phase == PHASE_FINISH && operation_done) begin
            op <= OP_IDLE;
          end
        end

        default: begin
          op <= OP_IDLE;
        end
      endcase
    end
  end

  // Operation payload
  always_ff @(posedge clk) begin
    if (maint_request && !maint_busy) begin
      maint_pending_addr <= maint_addr;
    end
    if (start_maint) begin
      op_addr <= maint_pending_addr;
    end else if (store_grant) begin
      op_addr <= store_addr;
      op_data <= store_data;
    end
    if (start_install) begin
      op_line <= install_line;
    end
    s2_word <= install_read_word;
    s3_word <= s2_word;
  end

  // --------------------------------------------------------------------------
  // Intent and write registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      intent_valid      <= 1'b0;
      intent_last       <= 1'b0;
      intent_retry      <= 1'b0;
      intent_clear      <= 1'b0;
      write_tag_we      <= '0;
      write_data_valid  <= 1'b0;
      write_data_we     <= '0;
      write_last        <= 1'b0;
      write_retry       <= 1'b0;
      write_check_clear <= 1'b0;
    end else begin
      intent_valid      <= next_intent_valid;
      intent_last       <= next_intent_last;
      intent_retry      <= next_intent_retry;
      intent_clear      <= next_intent_clear;
      write_tag_we      <= (intent_valid && intent_tag) ? (4'b0001 << intent_way) : 4'd0;
      write_data_valid  <= intent_valid && !intent_tag;
      write_data_we     <= (intent_valid && !intent_tag) ? (4'b0001 << intent_way) : 4'd0;
      write_last        <= intent_last;
      write_retry       <= intent_retry;
      write_check_clear <= intent_valid && intent_clear;
    end
  end

  logic [7:0]  encoded_check;
  logic [31:0] encoded_row;

  always_comb begin
    encoded_check = data_check(intent_word, data_address(intent_way, intent_bank, intent_row));
    encoded_row   = intent_check_row;

    // Pick the byte by a compare per way rather than a variable part-select,
    // which synthesis lowers to a negative-offset select that the simulator reads as offset zero.
    for (int way = 0; way < WAYS; way++) begin
      if (intent_way == 2'(way)) begin
        encoded_row[8*way +: 8] = encoded_check;
      end
    end
  end

  always_ff @(posedge clk) begin
    intent_tag       <= next_intent_tag;
    intent_way       <= next_intent_way;
    intent_set       <= next_intent_set;
    intent_info      <= next_intent_info;
    intent_bank      <= next_intent_bank;
    intent_row       <= next_intent_row;
    intent_word      <= next_intent_word;
    intent_check_row <= check_row;

    write_tag_set   <= intent_set;
    write_tag_data  <= tag_word(intent_info[20], intent_info[19:0], intent_way, intent_set);
    write_data_bank <= intent_bank;
    write_data_row  <= intent_row;
    write_data_word <= intent_word;
    write_check_row <= encoded_row;
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  assign init_active_next   = init_active && !((op == OP_WALK) && walk_init && operation_done);
  assign wayoff_done        = (op == OP_WALK) && !walk_init && (phase == PHASE_FINISH) && operation_done;
  assign store_done         = (op == OP_UPDATE) && op_store && (phase == PHASE_FINISH) && operation_done;
  assign store_done_entry   = op_entry;
  assign plru_install_valid = (op == OP_INSTALL) && (phase == PHASE_FINISH) && operation_done;
  assign plru_install_set   = op_line[11:6];
  assign plru_install_way   = op_victim;
  assign install_fill       = op_fill;
  assign install_word       = s3_word;

  always_comb begin
    install_done = '0;
    for (int index = 0; index < FILLS; index++) begin
      install_done[index] = plru_install_valid && (op_fill == 2'(index));
    end
  end

  assign engine_s3            = s3_valid;
  assign engine_use_corrected = op_retried;

endmodule
