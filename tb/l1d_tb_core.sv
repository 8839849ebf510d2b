// ============================================================================
// l1d_tb_core.sv : core driver and load checker of one port
// ============================================================================

module l1d_tb_core
  import l1d_pkg::*;
  import l1d_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  output logic          req_valid,
  input  logic          req_ready,
  output logic          req_write,
  output logic          req_uncached,
  output logic [1:0]    req_size,
  output logic [2:0]    req_id,
  output logic [31:0]   req_addr,
  output logic [63:0]   req_wdata,

  input  logic          rsp_valid,
  input  logic [2:0]    rsp_id,
  input  logic [63:0]   rsp_rdata,
  input  logic          rsp_error,

  output port_request_t twin
);

  request_t current;
  int       idle_left;

  // --------------------------------------------------------------------------
  // Request selection
  // --------------------------------------------------------------------------
  function automatic int free_id();
    for (int id = 0; id < LOAD_IDS; id++) begin
      if (!loads[id].busy) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Random stores change every byte they write, so that merged and unmerged
  // writes on AXI can always be told apart.
  function automatic logic [63:0] distinct_data(request_t request);
    logic [63:0] old_word;
    logic [63:0] data;
    logic [7:0]  mask;
    old_word = reference_read(word_of(request.address));
    data     = request.data;
    mask     = byte_mask(request.address[2:0], request.size);
    for (int lane = 0; lane < 8; lane++) begin
      if (mask[lane] && data[8*lane +: 8] == old_word[8*lane +: 8]) begin
        data[8*lane] = ~data[8*lane];
      end
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Port process
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid    <= 1'b0;
      req_write    <= 1'b0;
      req_uncached <= 1'b0;
      req_size     <= '0;
      req_id       <= '0;
      req_addr     <= '0;
      req_wdata    <= '0;
      twin         <= '0;
      idle_left     = 0;
    end else begin
      int          id;
      bit          present;
      request_t    next;

      // responses
      if (rsp_valid) begin
        check_response(rsp_id, rsp_rdata, rsp_error);
      end

      // acceptance
      if (req_valid && req_ready) begin
        if (current.label >= 0) begin
          captured_accept[current.label] = cycle;
        end
        if (current.write) begin
          accept_store(current);
        end else begin
          accept_load(current, req_id);
        end
      end

      // next request
      if (!req_valid || req_ready) begin
        present = 0;
        if (idle_left > 0) begin
          idle_left--;
        end else if (request_queue.size() > 0) begin
          next = request_queue[0];
          if (next.idle) begin
            void'(request_queue.pop_front());
            idle_left = next.idle_cycles - 1;
          end else if (next.not_before <= longint'(cycle) + 1) begin
            if (next.write) begin
              id = 0;
            end else if (next.forced_id >= 0) begin
              id = loads[next.forced_id].busy ? -1 : next.forced_id;
            end else begin
              id = free_id();
            end
            if (id >= 0) begin
              void'(request_queue.pop_front());
              if (next.write && next.unique_bytes) begin
                next.data = distinct_data(next);
              end
              if (!next.write) begin
                loads[id].busy = 1;
              end
              current = next;
              present = 1;
              req_write    <= next.write;
              req_uncached <= next.uncached;
              req_size     <= next.size;
              req_id       <= next.write ? 3'd0 : 3'(id);
              req_addr     <= next.address;
              req_wdata    <= next.write ? next.data : 64'h0;
              twin.write    <= next.write;
              twin.uncached <= next.uncached;
              twin.size     <= next.size;
              twin.id       <= next.write ? 3'd0 :
                               3'(id) ^ (next.diverge ? next.checker_id_flip : 3'd0);
              twin.address  <= next.diverge ? next.checker_address : next.address;
              twin.data     <= next.write ? (next.diverge ? next.checker_data : next.data) : 64'h0;
            end
          end
        end
        req_valid  <= present;
        twin.valid <= present;
      end

      // load watchdog
      for (int load = 0; load < LOAD_IDS; load++) begin
        if (loads[load].accepted && cycle - loads[load].accept_cycle > longint'(LOAD_TIMEOUT)) begin
          fail($sformatf("load id %0d addr %08h accepted at cycle %0d never answered", load,
                         loads[load].address, loads[load].accept_cycle));
          loads[load].accepted = 0;
          loads[load].busy     = 0;
        end
      end
    end
  end

endmodule
