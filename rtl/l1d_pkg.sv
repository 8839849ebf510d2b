// ============================================================================
// l1d_pkg.sv : cache geometry, code words and shared types
// ============================================================================

package l1d_pkg;

  // --------------------------------------------------------------------------
  // Geometry
  // --------------------------------------------------------------------------
  localparam int WAYS             = 4;
  localparam int SETS             = 64;
  localparam int WORDS_PER_LINE   = 8;
  localparam int BANKS            = 2;
  localparam int NUM_FILL_BUFFERS = 3;
  localparam int STORE_ENTRIES    = 8;
  localparam int LOAD_IDS         = 8;

  localparam int TAG_BITS         = 20;
  localparam int SET_BITS         = 6;
  localparam int ROW_BITS         = 8;
  localparam int TAG_WORD_BITS    = 28;
  localparam int TAG_CHECK_BITS   = 7;
  localparam int DATA_CHECK_BITS  = 8;
  localparam int DATA_ADDR_BITS   = 11;
  localparam int TAG_ADDR_BITS    = 8;

  // Configuration window at 0xFFFF_F000, 256 bytes
  localparam logic [23:0] CFG_WINDOW_BASE = 24'hFFFF_F0;

  localparam logic [5:0] CFG_WAY_DISABLE      = 6'h00;
  localparam logic [5:0] CFG_INJECT           = 6'h01;
  localparam logic [5:0] CFG_CNT_CORRECTABLE  = 6'h04;
  localparam logic [5:0] CFG_CNT_UNCORRECTABLE = 6'h05;
  localparam logic [5:0] CFG_CNT_AXI_ERROR    = 6'h06;
  localparam logic [5:0] CFG_CNT_MISMATCH     = 6'h07;

  // AXI read IDs at or above NUM_FILL_BUFFERS are uncached reads
  localparam logic [1:0] AXI_UNCACHED_ID = 2'd3;

  // --------------------------------------------------------------------------
  // Code word columns
  // --------------------------------------------------------------------------
  // Information columns are taken in increasing numeric order within each
  // weight, with check bit 0 as the least significant bit of a column.

  function automatic int popcount8(input int value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count += (value >> bit_index) & 1;
    end
    return count;
  endfunction

  function automatic logic [63:0][7:0] build_data_columns();
    logic [63:0][7:0] columns;
    int next;
    next = 0;
    for (int value = 1; value < 256; value++) begin
      if (popcount8(value) == 3 && next < 64) begin
        columns[next] = value[7:0];
        next++;
      end
    end
    for (int value = 1; value < 256; value++) begin
      if (popcount8(value) == 5 && next < 64) begin
        columns[next] = value[7:0];
        next++;
      end
    end
    return columns;
  endfunction

  function automatic logic [20:0][6:0] build_tag_columns();
    logic [20:0][6:0] columns;
    int next;
    next = 0;
    for (int value = 1; value < 128; value++) begin
      if (popcount8(value) == 3 && next < 21) begin
        columns[next] = value[6:0];
        next++;
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] DATA_COLUMNS = build_data_columns();
  localparam logic [20:0][6:0] TAG_COLUMNS  = build_tag_columns();

  // Address columns have weight 2, so any one- or two-bit address difference
  // leaves an even, nonzero syndrome. The row columns form one ring over the
  // check bits and the set columns one path, so only the all-ones row
  // difference cancels, and no set difference does.
  localparam logic [10:0][7:0] DATA_ADDRESS_COLUMNS = {
    8'h14, 8'h0A, 8'h05,
    8'h81, 8'hC0, 8'h60, 8'h30, 8'h18, 8'h0C, 8'h06, 8'h03
  };
  localparam logic [7:0][6:0] TAG_ADDRESS_COLUMNS = {
    7'h0A, 7'h05,
    7'h60, 7'h30, 7'h18, 7'h0C, 7'h06, 7'h03
  };

  // --------------------------------------------------------------------------
  // Data code: 64 data bits, address {way, bank, row} folded in
  // --------------------------------------------------------------------------
  function automatic logic [10:0] data_address(input logic [1:0] way,
                                               input logic       bank,
                                               input logic [7:0] row);
    return {way, bank, row};
  endfunction

  function automatic logic [7:0] data_check(input logic [63:0] data,
                                            input logic [10:0] address);
    logic [7:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      check ^= data[bit_index] ? DATA_COLUMNS[bit_index] : 8'h00;
    end
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      check ^= address[bit_index] ? DATA_ADDRESS_COLUMNS[bit_index] : 8'h00;
    end
    return check;
  endfunction

  function automatic logic [7:0] data_syndrome(input logic [63:0] data,
                                               input logic [7:0]  check,
                                               input logic [10:0] address);
    return data_check(data, address) ^ check;
  endfunction

  // Data bits to flip for a syndrome; zero unless it names one data bit
  function automatic logic [63:0] data_flip(input logic [7:0] syndrome);
    logic [63:0] flip;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      flip[bit_index] = (syndrome == DATA_COLUMNS[bit_index]);
    end
    return flip;
  endfunction

  // Correctable: the syndrome names one data or one check bit
  function automatic logic data_correctable(input logic [7:0] syndrome);
    logic check_bit;
    check_bit = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);
    return check_bit || (|data_flip(syndrome));
  endfunction

  function automatic logic data_uncorrectable(input logic [7:0] syndrome);
    return (syndrome != 8'h00) && !data_correctable(syndrome);
  endfunction

  // --------------------------------------------------------------------------
  // Tag code: {valid, tag} info bits, address {way, set} folded in
  // --------------------------------------------------------------------------
  function automatic logic [7:0] tag_address(input logic [1:0] way,
                                             input logic [5:0] set);
    return {way, set};
  endfunction

  function automatic logic [6:0] tag_check(input logic [20:0] info,
                                           input logic [7:0]  address);
    logic [6:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      check ^= info[bit_index] ? TAG_COLUMNS[bit_index] : 7'h00;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      check ^= address[bit_index] ? TAG_ADDRESS_COLUMNS[bit_index] : 7'h00;
    end
    return check;
  endfunction

  // Tag word as stored: {check[6:0], valid, tag[19:0]}
  function automatic logic [27:0] tag_word(input logic       valid,
                                           input logic [19:0] tag,
                                           input logic [1:0]  way,
                                           input logic [5:0]  set);
    return {tag_check({valid, tag}, tag_address(way, set)), valid, tag};
  endfunction

  function automatic logic [6:0] tag_syndrome(input logic [27:0] word,
                                              input logic [7:0]  address);
    return tag_check(word[20:0], address) ^ word[27:21];
  endfunction

  function automatic logic [20:0] tag_flip(input logic [6:0] syndrome);
    logic [20:0] flip;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      flip[bit_index] = (syndrome == TAG_COLUMNS[bit_index]);
    end
    return flip;
  endfunction

  function automatic logic tag_correctable(input logic [6:0] syndrome);
    logic check_bit;
    check_bit = (syndrome != 7'h00) && ((syndrome & (syndrome - 7'h01)) == 7'h00);
    return check_bit || (|tag_flip(syndrome));
  endfunction

  function automatic logic tag_uncorrectable(input logic [6:0] syndrome);
    return (syndrome != 7'h00) && !tag_correctable(syndrome);
  endfunction

endpackage
