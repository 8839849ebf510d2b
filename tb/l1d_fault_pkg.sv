// ============================================================================
// l1d_fault_pkg.sv : SRAM fault tables for the macro models
// ============================================================================

package l1d_fault_pkg;

  // --------------------------------------------------------------------------
  // Macro ids
  // --------------------------------------------------------------------------
  // Tag way w is w, data bank b way w is 4 + 4*b + w, check bank b is 12 + b.
  localparam int MACROS = 14;
  localparam int ROWS   = 256;
  localparam int BITS   = 64;

  localparam int TAG_BASE   = 0;
  localparam int DATA_BASE  = 4;
  localparam int CHECK_BASE = 12;

  // --------------------------------------------------------------------------
  // Fault tables
  // --------------------------------------------------------------------------
  // A transient flip models an upset cell: it shows on every read of the row
  // until the row is written. A stuck bit shows on every read for good.
  // Two-state, so the tables start empty without an initial block that a
  // testbench call at time zero could race with.
  bit [BITS-1:0] flip_mask   [MACROS][ROWS];
  bit [BITS-1:0] stuck_mask  [MACROS][ROWS];
  bit [BITS-1:0] stuck_value [MACROS][ROWS];

  // --------------------------------------------------------------------------
  // Power-up contents
  // --------------------------------------------------------------------------
  // The models power up random, or unknown with +sram_unknown for the four-state
  // reset test. A plusarg sets it because a static initializer is done before any
  // model's initial block, where a testbench assignment at time zero would race.
  bit unknown_power_up = $test$plusargs("sram_unknown");

  // --------------------------------------------------------------------------
  // Testbench interface
  // --------------------------------------------------------------------------
  function automatic void flip(input int id, input int row, input logic [BITS-1:0] mask);
    check_target(id, row);
    flip_mask[id][row] = flip_mask[id][row] ^ mask;
  endfunction

  function automatic void stuck(input int id, input int row, input logic [BITS-1:0] mask,
                                input logic [BITS-1:0] value);
    check_target(id, row);
    stuck_mask[id][row]  = stuck_mask[id][row] | mask;
    stuck_value[id][row] = (stuck_value[id][row] & ~mask) | (value & mask);
  endfunction

  function automatic void clear_all();
    for (int id = 0; id < MACROS; id++) begin
      for (int row = 0; row < ROWS; row++) begin
        flip_mask[id][row]   = '0;
        stuck_mask[id][row]  = '0;
        stuck_value[id][row] = '0;
      end
    end
  endfunction

  function automatic int tag_id(input int way);
    return TAG_BASE + way;
  endfunction

  function automatic int data_id(input int bank, input int way);
    return DATA_BASE + 4 * bank + way;
  endfunction

  function automatic int check_id(input int bank);
    return CHECK_BASE + bank;
  endfunction

  // --------------------------------------------------------------------------
  // Model interface
  // --------------------------------------------------------------------------
  // Models with an unknown id (-1) read and write without faults.
  function automatic logic [BITS-1:0] faulty_read(input int id, input int row,
                                                  input logic [BITS-1:0] data);
    logic [BITS-1:0] value;
    value = data;
    if (id >= 0) begin
      value = value ^ flip_mask[id][row];
      value = (value & ~stuck_mask[id][row]) | (stuck_value[id][row] & stuck_mask[id][row]);
    end
    return value;
  endfunction

  function automatic void written(input int id, input int row);
    if (id >= 0) begin
      flip_mask[id][row] = '0;
    end
  endfunction

  // Macro id from the model's own path, given by %m. The wrapper instance
  // name is matched at the end of the path, before the macro instance, so
  // both the hierarchical RTL and a flattened netlist with escaped names
  // resolve ("tb.dut.u_tag0.u_macro", "tb.dut.\u_tag0.u_macro " or
  // "tb.dut.\u_u_tag0.u_macro ").
  function automatic int macro_id(input string path);
    string trimmed;
    string wrapper;
    int    length;

    trimmed = path;
    while (trimmed.len() > 0 && trimmed.getc(trimmed.len() - 1) == " ") begin
      trimmed = trimmed.substr(0, trimmed.len() - 2);
    end

    length = trimmed.len();
    if (length < 9 || trimmed.substr(length - 7, length - 1) != "u_macro") begin
      return -1;
    end
    trimmed = trimmed.substr(0, length - 9);

    for (int id = 0; id < MACROS; id++) begin
      wrapper = wrapper_name(id);
      if (ends_with_component(trimmed, wrapper)) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic string wrapper_name(input int id);
    if (id < DATA_BASE) begin
      return $sformatf("u_tag%0d", id - TAG_BASE);
    end else if (id < CHECK_BASE) begin
      return $sformatf("u_data_b%0d_w%0d", (id - DATA_BASE) / 4, (id - DATA_BASE) % 4);
    end else begin
      return $sformatf("u_check_b%0d", id - CHECK_BASE);
    end
  endfunction

  function automatic bit ends_with_component(input string path, input string name);
    int  start;
    byte separator;
    start = path.len() - name.len();
    if (start < 0 || path.substr(start, path.len() - 1) != name) begin
      return 1'b0;
    end
    if (start == 0) begin
      return 1'b1;
    end
    // A flattened gate-level netlist may prefix the wrapper's name ("u_u_tag0"), so an underscore also
    // bounds the name. No wrapper name ends another one.
    separator = path.getc(start - 1);
    return (separator == "." || separator == "\\" || separator == "/" || separator == "_");
  endfunction

  function automatic void check_target(input int id, input int row);
    if (id < 0 || id >= MACROS || row < 0 || row >= ROWS) begin
      $error("fault target out of range: macro %0d row %0d", id, row);
    end
  endfunction

endpackage
