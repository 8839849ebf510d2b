// ============================================================================
// l1d_tb_pkg.sv : testbench memories, scoreboard and shared state
// ============================================================================

package l1d_tb_pkg;

  import l1d_pkg::*;

  // --------------------------------------------------------------------------
  // Address map of the testbench
  // --------------------------------------------------------------------------
  localparam logic [31:0] WINDOW_BASE   = 32'hFFFF_F000;
  localparam logic [31:0] UNCACHED_BASE = 32'h4000_0000;

  localparam logic [1:0] AXI_OKAY   = 2'b00;
  localparam logic [1:0] AXI_EXOKAY = 2'b01;
  localparam logic [1:0] AXI_SLVERR = 2'b10;
  localparam logic [1:0] AXI_DECERR = 2'b11;

  localparam int LOAD_TIMEOUT   = 4000;
  localparam int FAILURE_LIMIT  = 20;

  typedef enum logic [1:0] {
    CLASS_CACHEABLE,
    CLASS_UNCACHED,
    CLASS_WINDOW
  } access_class_t;

  // --------------------------------------------------------------------------
  // Requests as the testbench queues them
  // --------------------------------------------------------------------------
  typedef struct {
    bit          idle;
    int          idle_cycles;
    bit          write;
    bit          uncached;
    logic [1:0]  size;
    logic [31:0] address;
    logic [63:0] data;
    int          label;
    bit          expect_hit;
    bit          unique_bytes;
    bit          diverge;
    logic [31:0] checker_address;
    logic [63:0] checker_data;
    logic [2:0]  checker_id_flip;
    longint      not_before;
    int          forced_id;
  } request_t;

  // Port signals of one core, as the checker copy delays them
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        uncached;
    logic [1:0]  size;
    logic [2:0]  id;
    logic [31:0] address;
    logic [63:0] data;
  } port_request_t;

  typedef struct {
    bit              busy;
    bit              accepted;
    bit              read_issued;
    int unsigned     serial;
    longint unsigned accept_cycle;
    logic [31:0]     address;
    logic [1:0]      size;
    access_class_t   access_class;
    logic [63:0]     expected;
    logic [63:0]     compare_mask;
    bit              expect_error;
    bit              expect_hit;
    int              label;
  } load_t;

  typedef struct {
    int unsigned     serial;
    longint unsigned accept_cycle;
    logic [31:0]     address;
    logic [1:0]      size;
    logic [7:0]      mask;
    logic [63:0]     data;
    bit              uncached;
    bit              written;
    bit              responded;
    int unsigned     write_group;
  } store_t;

  // --------------------------------------------------------------------------
  // Shared state
  // --------------------------------------------------------------------------
  // Every variable has an initial value, because gate-level runs start the
  // testbench's uninitialized variables at random values.
  longint unsigned cycle        = 0;
  int unsigned     failures     = 0;
  bit              stop_request = 0;

  bit          zero_memory = 0;
  logic [63:0] slave_memory     [logic [28:0]];
  logic [63:0] reference_memory [logic [28:0]];

  request_t    request_queue [$];
  load_t       loads [LOAD_IDS];
  store_t      store_log [$];
  int unsigned write_groups [$];
  int unsigned next_serial      = 0;
  int unsigned next_write_group = 0;

  logic [3:0]      reference_way_disable = '0;
  longint unsigned inject_accept_cycle   = 0;
  bit              inject_seen           = 0;

  // Counter values as the window stores set them. Loads compare them only
  // while counters_exact is set, in runs where no event can occur.
  logic [15:0]     reference_counters [4] = '{default: '0};
  bit              counters_exact         = 0;

  longint unsigned captured_data   [int];
  longint unsigned captured_accept [int];
  bit              captured_error  [int];
  longint unsigned captured_answer [int];

  // AXI slave settings
  int ar_ready_percent     = 100;
  int aw_ready_percent     = 100;
  int w_ready_percent      = 100;
  int r_latency_min        = 3;
  int r_latency_max        = 10;
  int r_gap_percent        = 0;
  int r_interleave_percent = 0;
  int b_latency_min        = 2;
  int b_latency_max        = 8;
  bit hold_ar              = 0;
  bit hold_r               = 0;
  bit hold_aw              = 0;
  bit hold_w               = 0;
  bit hold_b               = 0;
  bit read_error_line  [logic [25:0]];
  bit read_error_word  [logic [28:0]];
  bit write_error_word [logic [28:0]];

  // RRESP or BRESP of one word, ahead of the error maps above; bit 1 marks an error
  logic [1:0] read_response_word  [logic [28:0]];
  logic [1:0] write_response_word [logic [28:0]];

  // Statistics
  longint unsigned stat_loads          = 0;
  longint unsigned stat_stores         = 0;
  longint unsigned stat_read_bursts    = 0;
  longint unsigned stat_read_beats     = 0;
  longint unsigned stat_writes         = 0;
  longint unsigned stat_write_errors   = 0;
  longint unsigned stat_read_errors    = 0;
  longint unsigned stat_uncached_reads = 0;
  int              hit_latency_max     = 0;
  int              hit_latency_count   = 0;
  int              fill_requests [logic [25:0]];
  longint unsigned last_rlast_cycle    = 0;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= FAILURE_LIMIT) begin
      stop_request = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Address helpers
  // --------------------------------------------------------------------------
  function automatic bit is_window(logic [31:0] address);
    return address[31:8] == WINDOW_BASE[31:8];
  endfunction

  function automatic logic [25:0] line_of(logic [31:0] address);
    return address[31:6];
  endfunction

  function automatic logic [28:0] word_of(logic [31:0] address);
    return address[31:3];
  endfunction

  function automatic logic [31:0] cache_address(int tag, int set, int word);
    logic [31:0] address;
    address        = '0;
    address[31:12] = 20'(tag);
    address[11:6]  = 6'(set);
    address[5:3]   = 3'(word);
    return address;
  endfunction

  function automatic logic [31:0] window_address(logic [5:0] index);
    return WINDOW_BASE | {24'h0, index, 2'b00};
  endfunction

  function automatic logic [7:0] byte_mask(logic [2:0] offset, logic [1:0] size);
    logic [7:0] ones;
    case (size)
      2'd0:    ones = 8'h01;
      2'd1:    ones = 8'h03;
      2'd2:    ones = 8'h0F;
      default: ones = 8'hFF;
    endcase
    return ones << offset;
  endfunction

  function automatic logic [63:0] expand_mask(logic [7:0] mask);
    logic [63:0] bits;
    for (int lane = 0; lane < 8; lane++) begin
      bits[8*lane +: 8] = {8{mask[lane]}};
    end
    return bits;
  endfunction

  function automatic logic [63:0] merge_bytes(logic [63:0] old_word, logic [63:0] new_word,
                                              logic [7:0] mask);
    logic [63:0] bits;
    bits = expand_mask(mask);
    return (old_word & ~bits) | (new_word & bits);
  endfunction

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  // Untouched words read as a hash of their address, so that every word of
  // the address space has a known, distinct value.
  function automatic logic [63:0] initial_word(logic [28:0] word);
    logic [31:0] low;
    logic [31:0] high;
    if (zero_memory) begin
      return '0;
    end
    low  = (32'(word) * 32'h9E37_79B1) ^ 32'h6A09_E667;
    high = ((32'(word) ^ 32'hBB67_AE85) * 32'h85EB_CA6B) ^ (low >> 7);
    return {high, low};
  endfunction

  function automatic logic [63:0] slave_read(logic [28:0] word);
    if (slave_memory.exists(word)) begin
      return slave_memory[word];
    end
    return initial_word(word);
  endfunction

  function automatic logic [63:0] reference_read(logic [28:0] word);
    if (reference_memory.exists(word)) begin
      return reference_memory[word];
    end
    return initial_word(word);
  endfunction

  // Preload a word in both memories, for patterns set up before traffic
  function automatic void preload(logic [28:0] word, logic [63:0] value);
    slave_memory[word]     = value;
    reference_memory[word] = value;
  endfunction

  // --------------------------------------------------------------------------
  // Acceptance of a request at the core port
  // --------------------------------------------------------------------------
  function automatic logic [1:0] read_response(logic [31:0] address);
    if (read_response_word.exists(word_of(address))) begin
      return read_response_word[word_of(address)];
    end
    if (read_error_line.exists(line_of(address)) ||
        read_error_word.exists(word_of(address))) begin
      return AXI_SLVERR;
    end
    return AXI_OKAY;
  endfunction

  function automatic bit is_counter(logic [5:0] index);
    return index >= CFG_CNT_CORRECTABLE && index <= CFG_CNT_MISMATCH;
  endfunction

  function automatic access_class_t class_of(logic [31:0] address, bit uncached);
    if (is_window(address)) begin
      return CLASS_WINDOW;
    end
    if (uncached) begin
      return CLASS_UNCACHED;
    end
    return CLASS_CACHEABLE;
  endfunction

  function automatic void accept_store(request_t request);
    access_class_t kind;
    logic [7:0]    mask;
    logic [5:0]    index;
    logic [15:0]   value;
    store_t        entry;

    kind = class_of(request.address, request.uncached);
    stat_stores++;
    next_serial++;

    // Window stores of another size than four bytes write nothing
    if (kind == CLASS_WINDOW) begin
      if (request.size != 2'd2) begin
        return;
      end
      index = request.address[7:2];
      value = request.data[32*request.address[2] +: 16];
      if (index == CFG_WAY_DISABLE) begin
        reference_way_disable = value[3:0];
      end
      if (index == CFG_INJECT && value[4]) begin
        inject_accept_cycle = cycle;
        inject_seen         = 1;
      end
      if (is_counter(index)) begin
        reference_counters[index - CFG_CNT_CORRECTABLE] = value;
      end
      return;
    end

    mask = byte_mask(request.address[2:0], request.size);
    reference_memory[word_of(request.address)] =
      merge_bytes(reference_read(word_of(request.address)), request.data, mask);

    entry.serial       = next_serial;
    entry.accept_cycle = cycle;
    entry.address      = request.address;
    entry.size         = request.size;
    entry.mask         = mask;
    entry.data         = request.data & expand_mask(mask);
    entry.uncached     = (kind == CLASS_UNCACHED);
    entry.written      = 0;
    entry.responded    = 0;
    store_log.push_back(entry);
  endfunction

  // Window loads return the 16-bit register in the half selected by addr[2]
  function automatic void window_expectation(logic [31:0] address, output logic [63:0] expected,
                                             output logic [63:0] compare_mask);
    logic [5:0]  index;
    logic [63:0] field;
    index        = address[7:2];
    field        = 64'h0000_FFFF << (32 * address[2]);
    expected     = '0;
    compare_mask = '1;
    case (index)
      CFG_WAY_DISABLE: begin
        expected = 64'(reference_way_disable) << (32 * address[2]);
      end
      CFG_CNT_CORRECTABLE, CFG_CNT_UNCORRECTABLE, CFG_CNT_AXI_ERROR, CFG_CNT_MISMATCH: begin
        if (counters_exact) begin
          expected = 64'(reference_counters[index - CFG_CNT_CORRECTABLE]) << (32 * address[2]);
        end else begin
          compare_mask = ~field;
        end
      end
      default: begin
        expected = '0;
      end
    endcase
  endfunction

  function automatic void accept_load(request_t request, logic [2:0] id);
    load_t         entry;
    access_class_t kind;

    kind = class_of(request.address, request.uncached);
    stat_loads++;
    next_serial++;

    if (loads[id].accepted) begin
      fail($sformatf("load id %0d reused before its response", id));
    end

    entry.busy         = 1;
    entry.accepted     = 1;
    entry.read_issued  = 0;
    entry.serial       = next_serial;
    entry.accept_cycle = cycle;
    entry.address      = request.address;
    entry.size         = request.size;
    entry.access_class = kind;
    entry.expect_hit   = request.expect_hit;
    entry.label        = request.label;
    entry.expect_error = 0;

    case (kind)
      CLASS_WINDOW: begin
        window_expectation(request.address, entry.expected, entry.compare_mask);
      end
      default: begin
        entry.expected     = reference_read(word_of(request.address));
        entry.compare_mask = '1;
        entry.expect_error = read_response(request.address)[1];
      end
    endcase
    loads[id] = entry;
  endfunction

  // --------------------------------------------------------------------------
  // Load responses
  // --------------------------------------------------------------------------
  function automatic void check_response(logic [2:0] id, logic [63:0] data, logic error);
    load_t  entry;
    int     latency;
    string  where;

    entry = loads[id];
    if (!entry.accepted) begin
      fail($sformatf("response for id %0d with no load outstanding", id));
      return;
    end
    latency = int'(cycle - entry.accept_cycle);
    where   = $sformatf("load id %0d addr %08h size %0d accepted at cycle %0d",
                        id, entry.address, entry.size, entry.accept_cycle);

    if (error !== 1'(entry.expect_error)) begin
      fail($sformatf("%s: rsp_error %b, expected %b", where, error, entry.expect_error));
    end else if (((data ^ entry.expected) & entry.compare_mask) !== 64'h0) begin
      fail($sformatf("%s: rdata %016h, expected %016h (compared bits %016h)",
                     where, data, entry.expected, entry.compare_mask));
    end

    // Reads of one address are interchangeable, so the AXI read that the
    // AR check gave to another load of the same address is taken over.
    if (entry.access_class == CLASS_UNCACHED) begin
      if (!entry.read_issued) begin
        for (int other = 0; other < LOAD_IDS; other++) begin
          if (loads[other].accepted && loads[other].read_issued &&
              loads[other].address == entry.address && other != int'(id)) begin
            loads[other].read_issued = 0;
            entry.read_issued        = 1;
            break;
          end
        end
        if (!entry.read_issued) begin
          fail($sformatf("%s: uncached load answered without an AXI read", where));
        end
      end
    end

    if (entry.expect_hit) begin
      if (latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
      hit_latency_count++;
      if (latency != 4) begin
        fail($sformatf("%s: hit answered after %0d cycles, expected 4", where, latency));
      end
    end

    if (entry.label >= 0) begin
      captured_data[entry.label]  = data;
      captured_error[entry.label]  = error;
      captured_answer[entry.label] = cycle;
    end
    loads[id].busy     = 0;
    loads[id].accepted = 0;
  endfunction

  function automatic int loads_outstanding();
    int count;
    count = 0;
    for (int id = 0; id < LOAD_IDS; id++) begin
      count += loads[id].accepted;
    end
    return count;
  endfunction

  function automatic int stores_outstanding();
    int count;
    count = 0;
    foreach (store_log[index]) begin
      count += !store_log[index].responded;
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // AXI write matching
  // --------------------------------------------------------------------------
  // Every AXI write must be the oldest unwritten store, merged with younger
  // stores to the same word only (cacheable class, no load waiting between).
  function automatic void match_write(logic [31:0] address, logic [2:0] size,
                                      logic [7:0] strobe, logic [63:0] data);
    int          first;
    int          group [$];
    logic [7:0]  mask;
    logic [63:0] merged;
    int          chosen;
    string       where;

    stat_writes++;
    where = $sformatf("AXI write addr %08h size %0d strb %02h data %016h", address, size,
                      strobe, data);

    first = -1;
    foreach (store_log[index]) begin
      if (!store_log[index].written && store_log[index].accept_cycle < cycle) begin
        first = index;
        break;
      end
    end
    if (first < 0) begin
      fail($sformatf("%s with no store outstanding", where));
      return;
    end
    if (word_of(store_log[first].address) != word_of(address)) begin
      fail($sformatf("%s out of order: oldest store is addr %08h (serial %0d)", where,
                     store_log[first].address, store_log[first].serial));
      close_group(first, first);
      return;
    end

    if (store_log[first].uncached) begin
      if (strobe != store_log[first].mask ||
          ((data ^ store_log[first].data) & expand_mask(strobe)) != 64'h0 ||
          address != store_log[first].address || size != 3'(store_log[first].size)) begin
        fail($sformatf("%s does not match uncached store addr %08h size %0d data %016h",
                       where, store_log[first].address, store_log[first].size,
                       store_log[first].data));
      end
      close_group(first, first);
      return;
    end

    // cacheable: find the shortest run of same-word stores that gives this write
    group.push_back(first);
    for (int index = first + 1; index < store_log.size(); index++) begin
      if (!store_log[index].written && !store_log[index].uncached &&
          word_of(store_log[index].address) == word_of(address) &&
          store_log[index].accept_cycle < cycle) begin
        group.push_back(index);
      end
    end

    chosen = -1;
    mask   = '0;
    merged = '0;
    foreach (group[position]) begin
      mask   = mask | store_log[group[position]].mask;
      merged = merge_bytes(merged, store_log[group[position]].data,
                           store_log[group[position]].mask);
      if (mask == strobe && ((merged ^ data) & expand_mask(strobe)) == 64'h0) begin
        chosen = position;
        break;
      end
    end

    if (chosen < 0) begin
      fail($sformatf("%s matches no run of stores from addr %08h data %016h mask %02h",
                     where, store_log[first].address, store_log[first].data,
                     store_log[first].mask));
      chosen = 0;
    end else if (chosen == 0 &&
                 (address != store_log[first].address || size != 3'(store_log[first].size))) begin
      fail($sformatf("%s: a single store goes out as addr %08h size %0d", where,
                     store_log[first].address, store_log[first].size));
    end else if (chosen > 0 && (address[2:0] != 3'b000 || size != 3'd3)) begin
      fail($sformatf("%s: a merged store goes out with the word address and size 3", where));
    end

    // a store never merges across a load of its line accepted between them
    if (chosen > 0) begin
      longint unsigned first_cycle;
      longint unsigned last_cycle;
      first_cycle = store_log[group[0]].accept_cycle;
      last_cycle  = store_log[group[chosen]].accept_cycle;
      for (int id = 0; id < LOAD_IDS; id++) begin
        if (loads[id].accepted && loads[id].access_class == CLASS_CACHEABLE &&
            line_of(loads[id].address) == line_of(address) &&
            loads[id].accept_cycle > first_cycle && loads[id].accept_cycle < last_cycle) begin
          fail($sformatf("%s merges stores across load id %0d accepted at cycle %0d",
                         where, id, loads[id].accept_cycle));
        end
      end
    end

    next_write_group++;
    for (int position = 0; position <= chosen; position++) begin
      store_log[group[position]].written     = 1;
      store_log[group[position]].write_group = next_write_group;
    end
    write_groups.push_back(next_write_group);
  endfunction

  function automatic void close_group(int first, int last);
    next_write_group++;
    for (int index = first; index <= last; index++) begin
      store_log[index].written     = 1;
      store_log[index].write_group = next_write_group;
    end
    write_groups.push_back(next_write_group);
  endfunction

  // B responses return in write order
  function automatic void write_responded();
    int unsigned group;
    if (write_groups.size() == 0) begin
      fail("B response with no write outstanding");
      return;
    end
    group = write_groups.pop_front();
    foreach (store_log[index]) begin
      if (store_log[index].written && store_log[index].write_group == group) begin
        store_log[index].responded = 1;
      end
    end
    while (store_log.size() > 0 && store_log[0].responded) begin
      void'(store_log.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------
  // AXI read ordering
  // --------------------------------------------------------------------------
  // A read may go out only after the write responses of every store that is
  // older than its load and matches it.
  function automatic void check_older_stores(string where, int unsigned serial,
                                             logic [31:0] address, bit uncached);
    foreach (store_log[index]) begin
      if (store_log[index].serial < serial && !store_log[index].responded &&
          store_log[index].uncached == uncached &&
          (uncached || line_of(store_log[index].address) == line_of(address))) begin
        fail($sformatf("%s before the write response of older store addr %08h (serial %0d)",
                       where, store_log[index].address, store_log[index].serial));
        return;
      end
    end
  endfunction

  function automatic void check_read_request(logic [1:0] id, logic [31:0] address,
                                             logic [7:0] length, logic [2:0] size,
                                             logic [1:0] burst);
    int    oldest;
    string where;

    where = $sformatf("AR id %0d addr %08h len %0d size %0d burst %0d", id, address, length,
                      size, burst);
    oldest = -1;

    if (int'(id) < NUM_FILL_BUFFERS) begin
      if (length != 8'd7 || size != 3'd3 || burst != 2'd2 || address[2:0] != 3'b000) begin
        fail($sformatf("%s is not an 8-beat wrapping fill", where));
      end
      for (int load = 0; load < LOAD_IDS; load++) begin
        if (loads[load].accepted && loads[load].access_class == CLASS_CACHEABLE &&
            line_of(loads[load].address) == line_of(address) &&
            (oldest < 0 || loads[load].serial < loads[oldest].serial)) begin
          oldest = load;
        end
      end
      if (oldest < 0) begin
        fail($sformatf("%s fills a line that no load waits for", where));
        return;
      end
      check_older_stores(where, loads[oldest].serial, address, 0);
      return;
    end

    if (id != AXI_UNCACHED_ID) begin
      fail($sformatf("%s uses an ARID that names no fill buffer", where));
      return;
    end

    stat_uncached_reads++;
    if (length != 8'd0 || burst != 2'd1) begin
      fail($sformatf("%s is not a single INCR beat", where));
    end
    for (int load = 0; load < LOAD_IDS; load++) begin
      if (loads[load].accepted && !loads[load].read_issued &&
          loads[load].access_class != CLASS_WINDOW && loads[load].address == address &&
          (oldest < 0 || loads[load].serial < loads[oldest].serial)) begin
        oldest = load;
      end
    end
    if (oldest < 0) begin
      fail($sformatf("%s matches no waiting load", where));
      return;
    end
    loads[oldest].read_issued = 1;
    if (loads[oldest].access_class == CLASS_UNCACHED) begin
      for (int load = 0; load < LOAD_IDS; load++) begin
        if (loads[load].accepted && !loads[load].read_issued &&
            loads[load].access_class == CLASS_UNCACHED &&
            loads[load].serial < loads[oldest].serial) begin
          fail($sformatf("%s for load id %0d before older uncached load id %0d addr %08h: uncached accesses reach AXI in program order",
                         where, oldest, load, loads[load].address));
          break;
        end
      end
    end
    if (size != 3'(loads[oldest].size)) begin
      fail($sformatf("%s has not the size of load id %0d", where, oldest));
    end
    check_older_stores(where, loads[oldest].serial, address,
                       loads[oldest].access_class == CLASS_UNCACHED);
  endfunction

  // --------------------------------------------------------------------------
  // Reset of the cores and the interconnect
  // --------------------------------------------------------------------------
  // Stores not yet written are lost, so the reference takes the memory's
  // contents as they stand.
  function automatic void drop_traffic();
    request_queue.delete();
    store_log.delete();
    write_groups.delete();
    for (int id = 0; id < LOAD_IDS; id++) begin
      loads[id].busy     = 0;
      loads[id].accepted = 0;
    end
    reference_memory      = slave_memory;
    reference_way_disable = '0;
    reference_counters    = '{default: '0};
  endfunction

endpackage
