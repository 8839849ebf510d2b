// ============================================================================
// l1d_lane_lookup.sv : array read syndromes, hit select and corrector
// ============================================================================

module l1d_lane_lookup
  import l1d_pkg::*;
(
  input  logic                 clk,

  // S1 request
  input  logic [31:3]          s1_addr,
  input  logic [3:0]           s1_ways,

  // macro read data (S2)
  input  logic [3:0][27:0]     tag_rdata,
  input  logic [7:0][63:0]     data_rdata,
  input  logic [1:0][31:0]     check_rdata,

  // S3 owner choice
  input  logic                 use_corrected,

  // S3 results
  output logic [31:3]          s3_addr,
  output logic                 tag_error_any,
  output logic [1:0]           error_way,
  output logic                 error_correctable,
  output logic [20:0]          error_info,
  output logic [3:0]           tag_correctable_ways,
  output logic [3:0]           tag_uncorrectable_ways,
  output logic [3:0]           clean_match,
  output logic [3:0]           invalid_ways,
  output logic                 hit,
  output logic [1:0]           hit_way,
  output logic                 hit_correctable,
  output logic                 hit_uncorrectable,
  output logic [63:0]          hit_word,
  output logic [31:0]          check_row
);

  // --------------------------------------------------------------------------
  // S2: read data and syndromes
  // --------------------------------------------------------------------------
  logic [31:3] s2_addr;
  logic [3:0]  s3_ways;
  logic [3:0]  s2_ways;

  always_ff @(posedge clk) begin
    s2_addr <= s1_addr;
    s2_ways <= s1_ways;
  end

  logic        s2_bank;
  logic [7:0]  s2_row;
  logic [5:0]  s2_set;
  logic [19:0] s2_tag;

  assign s2_bank = s2_addr[3];
  assign s2_row  = s2_addr[11:4];
  assign s2_set  = s2_addr[11:6];
  assign s2_tag  = s2_addr[31:12];

  logic [3:0][63:0] s2_words;
  logic [31:0]      s2_check_row;
  logic [3:0][6:0]  s2_tag_syndrome;
  logic [3:0][7:0]  s2_data_syndrome;
  logic [3:0]       s2_raw_match;

  always_comb begin
    s2_check_row = s2_bank ? check_rdata[1] : check_rdata[0];
    for (int way = 0; way < WAYS; way++) begin
      s2_words[way]         = s2_bank ? data_rdata[4 + way] : data_rdata[way];
      s2_tag_syndrome[way]  = tag_syndrome(tag_rdata[way], tag_address(2'(way), s2_set));
      s2_raw_match[way]     = tag_rdata[way][20] && (tag_rdata[way][19:0] == s2_tag);
      s2_data_syndrome[way] = data_syndrome(s2_words[way], s2_check_row[8*way +: 8],
                                            data_address(2'(way), s2_bank, s2_row));
    end
  end

  // --------------------------------------------------------------------------
  // S3 registers
  // --------------------------------------------------------------------------
  logic [3:0][27:0] s3_tags;
  logic [3:0][63:0] s3_words;
  logic [3:0][6:0]  s3_tag_syndrome;
  logic [3:0][7:0]  s3_data_syndrome;
  logic [3:0]       s3_raw_match;

  always_ff @(posedge clk) begin
    s3_addr          <= s2_addr;
    s3_ways          <= s2_ways;
    s3_tags          <= tag_rdata;
    s3_words         <= s2_words;
    check_row        <= s2_check_row;
    s3_tag_syndrome  <= s2_tag_syndrome;
    s3_data_syndrome <= s2_data_syndrome;
    s3_raw_match     <= s2_raw_match;
  end

  // --------------------------------------------------------------------------
  // S3: tag classes
  // --------------------------------------------------------------------------
  logic [3:0]       tag_clean;
  logic [3:0]       tag_fixable;
  logic [3:0][20:0] corrected_info;
  logic [3:0]       corrected_match;
  logic [3:0]       match;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_clean[way]       = (s3_tag_syndrome[way] == 7'd0);
      tag_fixable[way]     = tag_correctable(s3_tag_syndrome[way]);
      corrected_info[way]  = s3_tags[way][20:0] ^ tag_flip(s3_tag_syndrome[way]);
      corrected_match[way] = (corrected_info[way] == {1'b1, s3_addr[31:12]});
    end
  end

  assign tag_correctable_ways   = s3_ways & tag_fixable;
  assign tag_uncorrectable_ways = s3_ways & ~tag_clean & ~tag_fixable;
  assign clean_match            = s3_ways & tag_clean & s3_raw_match;
  assign tag_error_any          = |(s3_ways & ~tag_clean);

  // Corrected tags are trusted only on a replay after a scrub
  assign match = clean_match
               | (tag_correctable_ways & corrected_match & {4{use_corrected}});

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      invalid_ways[way] = s3_ways[way]
                        & ((tag_clean[way] & ~s3_tags[way][20])
                         | (use_corrected & tag_fixable[way] & ~corrected_info[way][20]));
    end
  end

  // First erroneous way
  always_comb begin
    error_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (s3_ways[way] && !tag_clean[way]) begin
        error_way = 2'(way);
      end
    end
  end

  assign error_correctable = tag_fixable[error_way];
  assign error_info        = corrected_info[error_way];

  // --------------------------------------------------------------------------
  // S3: hit way data
  // --------------------------------------------------------------------------
  // Other ways may hold power-up data and check bytes, so only the hit way's
  // syndrome is looked at, selected by AND-OR.
  logic [7:0]  hit_syndrome;
  logic [63:0] hit_raw;

  always_comb begin
    hit_syndrome = '0;
    hit_raw      = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_syndrome = hit_syndrome | ({8{match[way]}} & s3_data_syndrome[way]);
      hit_raw      = hit_raw | ({64{match[way]}} & s3_words[way]);
    end
  end

  assign hit     = |match;
  assign hit_way = {match[3] | match[2], match[3] | match[1]};

  assign hit_correctable    = hit & data_correctable(hit_syndrome);
  assign hit_uncorrectable  = hit & data_uncorrectable(hit_syndrome);
  assign hit_word           = hit_raw ^ data_flip(hit_syndrome);

endmodule
