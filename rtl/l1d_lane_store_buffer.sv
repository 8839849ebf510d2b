// ============================================================================
// l1d_lane_store_buffer.sv : eight-entry ordered store buffer
// ============================================================================

module l1d_lane_store_buffer
  import l1d_pkg::*;
#(
  parameter int FILLS = NUM_FILL_BUFFERS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // store at the queue head
  input  logic                  store_valid,
  input  logic                  store_uncached,
  input  logic                  store_window,
  input  logic [1:0]            store_size,
  input  logic [31:0]           store_addr,
  input  logic [63:0]           store_wdata,
  output logic                  store_accept,

  // load at S1
  input  logic [31:6]           probe_line,
  input  logic                  probe_uncached,
  input  logic                  probe_window,
  output logic [7:0]            probe_mask,

  // in-flight loads
  input  logic [7:0]            load_valid,
  input  logic [7:0][31:6]      load_line,
  input  logic [7:0]            load_uncached,
  input  logic [7:0]            load_window,
  input  logic [7:0]            load_masked,
  input  logic [7:0]            load_freed,

  // load attached to a fill buffer (S3)
  input  logic                  attach_valid,
  input  logic [2:0]            attach_id,
  input  logic [1:0]            attach_fill,

  // fill buffers
  input  logic [FILLS-1:0]      fill_busy,
  input  logic [FILLS-1:0]      fill_freed,
  input  logic [FILLS-1:0][31:6] fill_line,

  // drain
  input  logic                  cached_mode,
  input  logic                  config_busy,
  input  logic                  window_settled,
  output logic                  engine_request,
  output logic [31:3]           engine_addr,
  output logic [63:0]           engine_data,
  output logic [7:0]            engine_mask,
  output logic [2:0]            engine_entry,
  input  logic                  engine_grant,
  input  logic                  engine_done,
  input  logic [2:0]            engine_done_entry,

  input  logic                  write_free,
  output logic                  write_issue,
  output logic [31:0]           write_addr,
  output logic [2:0]            write_size,
  output logic [63:0]           write_data,
  output logic [7:0]            write_strobe,
  input  logic                  b_valid,

  output logic                  config_start,
  output logic [3:0]            config_value,
  input  logic                  config_done,
  output logic                  cfg_write_valid,
  output logic [5:0]            cfg_write_index,
  output logic [15:0]           cfg_write_data,

  output logic [7:0]            freed
);

  localparam int ENTRIES = STORE_ENTRIES;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]            valid;
  logic [ENTRIES-1:0]            issued;
  logic [ENTRIES-1:0]            acked;
  logic [ENTRIES-1:0]            array_busy;
  logic [ENTRIES-1:0]            reported;
  logic [ENTRIES-1:0][31:3]      word_addr;
  logic [ENTRIES-1:0][2:0]       offset;
  logic [ENTRIES-1:0][1:0]       size;
  logic [ENTRIES-1:0]            uncached;
  logic [ENTRIES-1:0]            window;
  logic [ENTRIES-1:0]            merged;
  logic [ENTRIES-1:0][7:0]       mask;
  logic [ENTRIES-1:0][63:0]      data;
  logic [ENTRIES-1:0][7:0]       wait_loads;
  logic [ENTRIES-1:0][FILLS-1:0] wait_fills;

  logic [2:0] head;
  logic [2:0] issue_pointer;
  logic [2:0] tail;
  logic [3:0] count;
  logic [2:0] config_entry;

  logic [ENTRIES-1:0] cacheable;
  logic [ENTRIES-1:0] done;
  logic [ENTRIES-1:0] live;

  // Completion is reported from registers one cycle late, which keeps the
  // issue and response logic off the load wait mask paths.
  assign cacheable = ~uncached & ~window;
  assign done      = valid & issued & acked & ~array_busy;
  assign live      = valid & ~done;
  assign freed     = done & ~reported;

  // --------------------------------------------------------------------------
  // Byte mask of the new store
  // --------------------------------------------------------------------------
  logic [7:0] store_mask;
  logic       store_cacheable;

  always_comb begin
    case (store_size)
      2'd0:    store_mask = 8'b0000_0001 << store_addr[2:0];
      2'd1:    store_mask = 8'b0000_0011 << {store_addr[2:1], 1'b0};
      2'd2:    store_mask = 8'b0000_1111 << {store_addr[2], 2'b00};
      default: store_mask = 8'b1111_1111;
    endcase
  end

  assign store_cacheable = !store_uncached && !store_window;

  // --------------------------------------------------------------------------
  // Issue from the oldest pending entry
  // --------------------------------------------------------------------------
  logic       issue_ready;
  logic       issue_engine_path;
  logic       issue_now;
  logic       issue_window;
  logic       issue_word;
  logic [5:0] issue_index;
  logic [15:0] issue_cfg_data;

  // No store issues during the hold-off of an older window store, so that a
  // window store lands after every effect of the one before it.
  assign issue_ready = valid[issue_pointer] && !issued[issue_pointer]
                    && (wait_loads[issue_pointer] == 8'd0)
                    && (wait_fills[issue_pointer] == '0)
                    && !config_busy
                    && window_settled;

  assign issue_engine_path = cacheable[issue_pointer] && cached_mode;
  assign issue_window      = issue_ready && window[issue_pointer];
  assign engine_request    = issue_ready && issue_engine_path && write_free;
  assign write_issue       = issue_ready && !window[issue_pointer]
                           && (issue_engine_path ? engine_grant : write_free);
  assign issue_now         = write_issue || issue_window;

  assign engine_addr  = word_addr[issue_pointer];
  assign engine_data  = data[issue_pointer];
  assign engine_mask  = mask[issue_pointer];
  assign engine_entry = issue_pointer;

  // Merged entries go out as a full aligned word with their byte mask
  assign write_addr   = merged[issue_pointer] ? {word_addr[issue_pointer], 3'b000}
                                              : {word_addr[issue_pointer], offset[issue_pointer]};
  assign write_size   = merged[issue_pointer] ? 3'd3 : {1'b0, size[issue_pointer]};
  assign write_data   = data[issue_pointer];
  assign write_strobe = mask[issue_pointer];

  // Configuration window
  // A window store of another size than four bytes issues and is freed like any
  // window store, but writes no register.
  assign issue_index     = {word_addr[issue_pointer][7:3], offset[issue_pointer][2]};
  assign issue_word      = (size[issue_pointer] == 2'd2);
  assign issue_cfg_data  = offset[issue_pointer][2] ? data[issue_pointer][47:32]
                                                    : data[issue_pointer][15:0];
  assign config_start    = issue_window && issue_word && (issue_index == CFG_WAY_DISABLE);
  assign config_value    = issue_cfg_data[3:0];
  assign cfg_write_valid = issue_window && issue_word && (issue_index != CFG_WAY_DISABLE);
  assign cfg_write_index = issue_index;
  assign cfg_write_data  = issue_cfg_data;

  // --------------------------------------------------------------------------
  // Write responses, in issue order
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0][2:0] ack_order;
  logic [2:0]              ack_read;
  logic [2:0]              ack_write;
  logic [2:0]              ack_entry;

  assign ack_entry = ack_order[ack_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_read  <= '0;
      ack_write <= '0;
    end else begin
      if (write_issue) begin
        ack_write <= ack_write + 3'd1;
      end
      if (b_valid) begin
        ack_read <= ack_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      ack_order[ack_write] <= issue_pointer;
    end
  end

  // --------------------------------------------------------------------------
  // Merge into the newest entry
  // --------------------------------------------------------------------------
  logic [2:0] newest;
  logic       merge_ok;
  logic       allocate;

  assign newest = tail - 3'd1;

  // A store may join the newest entry only while no in-flight load waits on it,
  // so a load never sees a younger store's bytes.
  assign merge_ok = store_valid && store_cacheable && (count != 4'd0)
                 && valid[newest] && !issued[newest] && cacheable[newest]
                 && (word_addr[newest] == store_addr[31:3])
                 && !load_masked[newest]
                 && !(issue_now && issue_pointer == newest);

  assign allocate     = store_valid && !merge_ok && (count != 4'(ENTRIES));
  assign store_accept = merge_ok || allocate;

  // --------------------------------------------------------------------------
  // Waits of the new store
  // --------------------------------------------------------------------------
  logic [7:0]       store_wait_loads;
  logic [FILLS-1:0] store_wait_fills;

  always_comb begin
    for (int id = 0; id < LOAD_IDS; id++) begin
      store_wait_loads[id] = load_valid[id] && !load_freed[id]
        && ((store_cacheable && !load_uncached[id] && !load_window[id]
             && load_line[id] == store_addr[31:6])
         || (store_uncached && !store_window && load_uncached[id] && !load_window[id])
         || (store_window && load_window[id]));
    end
    for (int index = 0; index < FILLS; index++) begin
      store_wait_fills[index] = store_cacheable
        && ((fill_busy[index] && !fill_freed[index] && fill_line[index] == store_addr[31:6])
         || (attach_valid && attach_fill == 2'(index) && store_wait_loads[attach_id]));
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] issued_next;
  logic [ENTRIES-1:0] acked_next;
  logic [ENTRIES-1:0] array_busy_next;
  logic               pop;

  // Loads that attach to a fill pass it on to the stores waiting for them
  logic [ENTRIES-1:0][7:0]       wait_loads_next;
  logic [ENTRIES-1:0][FILLS-1:0] wait_fills_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      wait_loads_next[entry] = wait_loads[entry] & ~load_freed;
      for (int index = 0; index < FILLS; index++) begin
        wait_fills_next[entry][index] = !fill_freed[index]
          && (wait_fills[entry][index]
           || (attach_valid && attach_fill == 2'(index) && wait_loads[entry][attach_id]));
      end
    end
  end

  always_comb begin
    issued_next     = issued;
    acked_next      = acked;
    array_busy_next = array_busy;
    if (issue_now) begin
      issued_next[issue_pointer]     = 1'b1;
      acked_next[issue_pointer]      = window[issue_pointer];
      array_busy_next[issue_pointer] = (issue_engine_path && !window[issue_pointer]) || config_start;
    end
    if (b_valid) begin
      acked_next[ack_entry] = 1'b1;
    end
    if (engine_done) begin
      array_busy_next[engine_done_entry] = 1'b0;
    end
    if (config_done) begin
      array_busy_next[config_entry] = 1'b0;
    end
  end

  assign pop = reported[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid         <= '0;
      reported      <= '0;
      issued        <= '0;
      acked         <= '0;
      array_busy    <= '0;
      merged        <= '0;
      uncached      <= '0;
      window        <= '0;
      mask          <= '0;
      wait_loads    <= '0;
      wait_fills    <= '0;
      head          <= '0;
      issue_pointer <= '0;
      tail          <= '0;
      count         <= '0;
      config_entry  <= '0;
    end else begin
      issued     <= issued_next;
      acked      <= acked_next;
      array_busy <= array_busy_next;
      reported   <= reported | freed;

      wait_loads <= wait_loads_next;
      wait_fills <= wait_fills_next;

      if (issue_now) begin
        issue_pointer <= issue_pointer + 3'd1;
      end
      if (config_start) begin
        config_entry <= issue_pointer;
      end

      if (merge_ok) begin
        mask[newest]       <= mask[newest] | store_mask;
        merged[newest]     <= 1'b1;
        wait_loads[newest] <= wait_loads_next[newest] | store_wait_loads;
        wait_fills[newest] <= wait_fills_next[newest] | store_wait_fills;
      end

      if (allocate) begin
        valid[tail]      <= 1'b1;
        issued[tail]     <= 1'b0;
        acked[tail]      <= 1'b0;
        array_busy[tail] <= 1'b0;
        reported[tail]   <= 1'b0;
        merged[tail]     <= 1'b0;
        uncached[tail]   <= store_uncached && !store_window;
        window[tail]     <= store_window;
        mask[tail]       <= store_mask;
        wait_loads[tail] <= store_wait_loads;
        wait_fills[tail] <= store_wait_fills;
        tail             <= tail + 3'd1;
      end

      if (pop) begin
        valid[head]    <= 1'b0;
        reported[head] <= 1'b0;
        head        <= head + 3'd1;
      end

      count <= count + {3'd0, allocate} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      word_addr[tail] <= store_addr[31:3];
      offset[tail]    <= store_addr[2:0];
      size[tail]      <= store_size;
    end
  end

  // --------------------------------------------------------------------------
  // Store data
  // --------------------------------------------------------------------------
  // Data is written only on allocation or merge, so each entry has a clock gate.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_data
    logic        data_clock;
    logic        data_enable;
    logic [63:0] data_merged;
    logic [63:0] data_q;

    assign data_enable = (allocate && tail == 3'(entry)) || (merge_ok && newest == 3'(entry));

    // A new entry starts from zero, so the bytes outside its mask, which reach the compared W data, never
    // come from unreset flops that differ between the lanes after power-up.
    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        if (store_mask[lane]) begin
          data_merged[8*lane +: 8] = store_wdata[8*lane +: 8];
        end else if (merge_ok && newest == 3'(entry)) begin
          data_merged[8*lane +: 8] = data_q[8*lane +: 8];
        end else begin
          data_merged[8*lane +: 8] = 8'h00;
        end
      end
    end

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_q <= data_merged;
    end

    assign data[entry] = data_q;
  end

  // --------------------------------------------------------------------------
  // Load probe
  // --------------------------------------------------------------------------
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      probe_mask[entry] = live[entry]
        && ((cacheable[entry] && !probe_uncached && !probe_window
             && word_addr[entry][31:6] == probe_line)
         || (uncached[entry] && probe_uncached && !probe_window)
         || (window[entry] && probe_window));
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(allocate && valid[tail]));

  no_early_drain : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(issue_now && (wait_loads[issue_pointer] != 8'd0 || wait_fills[issue_pointer] != '0)));

endmodule
