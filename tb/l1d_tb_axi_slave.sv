// ============================================================================
// l1d_tb_axi_slave.sv : AXI4 memory model with reordering and errors
// ============================================================================

module l1d_tb_axi_slave
  import l1d_pkg::*;
  import l1d_tb_pkg::*;
(
  input  logic        clk,
  input  logic        aresetn,

  input  logic        arvalid,
  output logic        arready,
  input  logic [1:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,

  output logic        rvalid,
  input  logic        rready,
  output logic [1:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,

  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] awaddr,
  input  logic [2:0]  awsize,

  input  logic        wvalid,
  output logic        wready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,

  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp
);

  typedef struct {
    int unsigned        tag;
    logic [1:0]         id;
    logic [31:0]        address;
    int                 beats;
    int                 sent;
    logic [7:0][63:0]   data;
    logic [7:0][1:0]    response;
    longint unsigned    ready_cycle;
  } burst_t;

  typedef struct {
    logic [31:0] address;
    logic [2:0]  size;
  } write_address_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  strobe;
  } write_data_t;

  typedef struct {
    logic [1:0]      response;
    longint unsigned ready_cycle;
  } write_response_t;

  burst_t          bursts [$];
  write_address_t  write_addresses [$];
  write_data_t     write_data [$];
  write_response_t write_responses [$];
  int unsigned     next_tag   = 0;
  int unsigned     active_tag = 0;
  bit              active     = 0;

  function automatic int random_latency(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic int find_burst(int unsigned tag);
    foreach (bursts[index]) begin
      if (bursts[index].tag == tag) begin
        return index;
      end
    end
    return -1;
  endfunction

  // First burst of each ID whose latency has run out; one is picked at random
  function automatic int pick_burst();
    int  candidates [$];
    bit  seen [4];
    foreach (bursts[index]) begin
      if (!seen[bursts[index].id]) begin
        seen[bursts[index].id] = 1;
        if (bursts[index].ready_cycle <= cycle) begin
          candidates.push_back(index);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  // --------------------------------------------------------------------------
  // Read address and data
  // --------------------------------------------------------------------------
  // One process for both channels, so that a burst taken at an edge is seen
  // by the data side at that same edge in every simulator.
  always @(posedge clk) begin
    if (!aresetn) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rid     <= '0;
      rdata   <= '0;
      rresp   <= '0;
      rlast   <= 1'b0;
      bursts.delete();
      active = 0;
    end else begin
      int index;

      if (arvalid && arready) begin
        burst_t burst;
        check_read_request(arid, araddr, arlen, arsize, arburst);
        foreach (bursts[other]) begin
          if (bursts[other].id == arid) begin
            fail($sformatf("AR id %0d addr %08h while id %0d still has a burst outstanding",
                           arid, araddr, arid));
          end else if (int'(arid) < NUM_FILL_BUFFERS && int'(bursts[other].id) < NUM_FILL_BUFFERS &&
                       line_of(bursts[other].address) == line_of(araddr)) begin
            fail($sformatf("AR id %0d addr %08h: line already being filled by id %0d", arid,
                           araddr, bursts[other].id));
          end
        end

        next_tag++;
        burst.tag         = next_tag;
        burst.id          = arid;
        burst.address     = araddr;
        burst.beats       = int'(arlen) + 1;
        burst.sent        = 0;
        burst.ready_cycle = cycle + longint'(random_latency(r_latency_min, r_latency_max)) - 1;
        burst.data        = '0;
        burst.response    = '0;
        for (int beat = 0; beat < burst.beats && beat < 8; beat++) begin
          logic [31:0] beat_address;
          beat_address         = araddr;
          beat_address[5:3]    = araddr[5:3] + 3'(beat);
          burst.data[beat]     = slave_read(word_of(beat_address));
          burst.response[beat] = read_response(beat_address);
        end
        bursts.push_back(burst);
        stat_read_bursts++;
        if (int'(arid) < NUM_FILL_BUFFERS) begin
          if (fill_requests.exists(line_of(araddr))) begin
            fill_requests[line_of(araddr)]++;
          end else begin
            fill_requests[line_of(araddr)] = 1;
          end
        end
      end
      arready <= !hold_ar && chance(ar_ready_percent);

      // read data
      if (rvalid && rready) begin
        index = find_burst(active_tag);
        stat_read_beats++;
        if (rresp[1]) begin
          stat_read_errors++;
        end
        bursts[index].sent++;
        if (rlast) begin
          last_rlast_cycle = cycle;
          bursts.delete(index);
          active = 0;
        end
      end

      if (!rvalid || rready) begin
        index = -1;
        if (!hold_r && !chance(r_gap_percent)) begin
          if (active && !chance(r_interleave_percent)) begin
            index = find_burst(active_tag);
          end else begin
            index = pick_burst();
            if (index < 0 && active) begin
              index = find_burst(active_tag);
            end
          end
        end
        if (index >= 0) begin
          active     = 1;
          active_tag = bursts[index].tag;
          rvalid <= 1'b1;
          rid    <= bursts[index].id;
          rdata  <= bursts[index].data[bursts[index].sent];
          rresp  <= bursts[index].response[bursts[index].sent];
          rlast  <= (bursts[index].sent == bursts[index].beats - 1);
        end else begin
          rvalid <= 1'b0;
          rid    <= '0;
          rdata  <= '0;
          rresp  <= '0;
          rlast  <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write address, data and response
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!aresetn) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      bresp   <= '0;
      write_addresses.delete();
      write_data.delete();
      write_responses.delete();
    end else begin
      if (awvalid && awready) begin
        write_addresses.push_back('{address: awaddr, size: awsize});
      end
      if (wvalid && wready) begin
        write_data.push_back('{data: wdata, strobe: wstrb});
      end

      while (write_addresses.size() > 0 && write_data.size() > 0) begin
        write_address_t  address;
        write_data_t     data;
        write_response_t response;
        logic [28:0]     word;
        address = write_addresses.pop_front();
        data    = write_data.pop_front();
        word    = word_of(address.address);
        slave_memory[word] = merge_bytes(slave_read(word), data.data, data.strobe);
        match_write(address.address, address.size, data.strobe, data.data);
        if (write_response_word.exists(word)) begin
          response.response = write_response_word[word];
        end else begin
          response.response = write_error_word.exists(word) ? AXI_DECERR : AXI_OKAY;
        end
        response.ready_cycle = cycle + longint'(random_latency(b_latency_min, b_latency_max)) - 1;
        if (response.response[1]) begin
          stat_write_errors++;
        end
        write_responses.push_back(response);
      end

      if (bvalid && bready) begin
        void'(write_responses.pop_front());
        write_responded();
      end
      if (!bvalid || bready) begin
        if (!hold_b && write_responses.size() > 0 && write_responses[0].ready_cycle <= cycle) begin
          bvalid <= 1'b1;
          bresp  <= write_responses[0].response;
        end else begin
          bvalid <= 1'b0;
          bresp  <= '0;
        end
      end

      awready <= !hold_aw && chance(aw_ready_percent);
      wready  <= !hold_w && chance(w_ready_percent);
    end
  end

endmodule
