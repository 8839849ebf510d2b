// ============================================================================
// l1d_delay.sv : two-cycle delay of the checker lane's shared inputs
// ============================================================================

module l1d_delay (
  input  logic             clk,
  input  logic             rst_master,
  output logic             rst_checker,

  // macro pins, AXI input ports, configuration read register
  input  logic [3:0][27:0] tag_rdata,
  input  logic [7:0][63:0] data_rdata,
  input  logic [1:0][31:0] check_rdata,
  input  logic             arready,
  input  logic             rvalid,
  input  logic [1:0]       rid,
  input  logic [63:0]      rdata,
  input  logic [1:0]       rresp,
  input  logic             rlast,
  input  logic             awready,
  input  logic             wready,
  input  logic             bvalid,
  input  logic [1:0]       bresp,
  input  logic [15:0]      cfg_rd_data,

  // to the checker lane
  output logic [3:0][27:0] tag_rdata_delayed,
  output logic [7:0][63:0] data_rdata_delayed,
  output logic [1:0][31:0] check_rdata_delayed,
  output logic             arready_delayed,
  output logic             rvalid_delayed,
  output logic [1:0]       rid_delayed,
  output logic [63:0]      rdata_delayed,
  output logic [1:0]       rresp_delayed,
  output logic             rlast_delayed,
  output logic             awready_delayed,
  output logic             wready_delayed,
  output logic             bvalid_delayed,
  output logic [1:0]       bresp_delayed,
  output logic [15:0]      cfg_rd_data_delayed
);

  // Every first stage samples a macro pin, an input port or the configuration
  // read register directly. A master-lane register in this path would let one
  // fault reach both lanes alike.

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic rst_stage;

  always_ff @(posedge clk) begin
    rst_stage   <= rst_master;
    rst_checker <= rst_stage;
  end

  // --------------------------------------------------------------------------
  // Array read data
  // --------------------------------------------------------------------------
  logic [3:0][27:0] tag_rdata_stage;
  logic [7:0][63:0] data_rdata_stage;
  logic [1:0][31:0] check_rdata_stage;

  always_ff @(posedge clk) begin
    tag_rdata_stage     <= tag_rdata;
    data_rdata_stage    <= data_rdata;
    check_rdata_stage   <= check_rdata;
    tag_rdata_delayed   <= tag_rdata_stage;
    data_rdata_delayed  <= data_rdata_stage;
    check_rdata_delayed <= check_rdata_stage;
  end

  // --------------------------------------------------------------------------
  // AXI inputs
  // --------------------------------------------------------------------------
  logic        arready_stage;
  logic        rvalid_stage;
  logic [1:0]  rid_stage;
  logic [63:0] rdata_stage;
  logic [1:0]  rresp_stage;
  logic        rlast_stage;
  logic        awready_stage;
  logic        wready_stage;
  logic        bvalid_stage;
  logic [1:0]  bresp_stage;

  always_ff @(posedge clk) begin
    arready_stage   <= arready;
    rvalid_stage    <= rvalid;
    rid_stage       <= rid;
    rdata_stage     <= rdata;
    rresp_stage     <= rresp;
    rlast_stage     <= rlast;
    awready_stage   <= awready;
    wready_stage    <= wready;
    bvalid_stage    <= bvalid;
    bresp_stage     <= bresp;
    arready_delayed <= arready_stage;
    rvalid_delayed  <= rvalid_stage;
    rid_delayed     <= rid_stage;
    rdata_delayed   <= rdata_stage;
    rresp_delayed   <= rresp_stage;
    rlast_delayed   <= rlast_stage;
    awready_delayed <= awready_stage;
    wready_delayed  <= wready_stage;
    bvalid_delayed  <= bvalid_stage;
    bresp_delayed   <= bresp_stage;
  end

  // --------------------------------------------------------------------------
  // Configuration read data
  // --------------------------------------------------------------------------
  logic [15:0] cfg_rd_data_stage;

  always_ff @(posedge clk) begin
    cfg_rd_data_stage   <= cfg_rd_data;
    cfg_rd_data_delayed <= cfg_rd_data_stage;
  end

endmodule
