// ============================================================================
// laiwu_l1d.sv : lockstep L1 data cache top level
// ============================================================================

module laiwu_l1d (
  input  logic        clk,
  input  logic        rst_n,

  // master core port
  input  logic        mst_req_valid,
  output logic        mst_req_ready,
  input  logic        mst_req_write,
  input  logic        mst_req_uncached,
  input  logic [1:0]  mst_req_size,
  input  logic [2:0]  mst_req_id,
  input  logic [31:0] mst_req_addr,
  input  logic [63:0] mst_req_wdata,
  output logic        mst_rsp_valid,
  output logic [2:0]  mst_rsp_id,
  output logic [63:0] mst_rsp_rdata,
  output logic        mst_rsp_error,

  // checker core port
  input  logic        chk_req_valid,
  output logic        chk_req_ready,
  input  logic        chk_req_write,
  input  logic        chk_req_uncached,
  input  logic [1:0]  chk_req_size,
  input  logic [2:0]  chk_req_id,
  input  logic [31:0] chk_req_addr,
  input  logic [63:0] chk_req_wdata,
  output logic        chk_rsp_valid,
  output logic [2:0]  chk_rsp_id,
  output logic [63:0] chk_rsp_rdata,
  output logic        chk_rsp_error,

  // AXI read
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [1:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [1:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  // AXI write
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_awaddr,
  output logic [2:0]  axi_awsize,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,

  // error pair
  output logic [1:0]  fcu_err,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic rst_master;
  logic rst_checker;

  l1d_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_master)
  );

  // --------------------------------------------------------------------------
  // Array pins
  // --------------------------------------------------------------------------
  logic [3:0][27:0] tag_rdata;
  logic [7:0][63:0] data_rdata;
  logic [1:0][31:0] check_rdata;

  // master array controls
  logic [3:0]       tag_ce;
  logic [3:0]       tag_we;
  logic [5:0]       tag_addr;
  logic [27:0]      tag_wdata;
  logic [7:0]       data_ce;
  logic [7:0]       data_we;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][63:0] data_wdata;
  logic [1:0]       check_ce;
  logic [1:0]       check_we;
  logic [1:0][31:0] check_wdata;

  // --------------------------------------------------------------------------
  // Checker inputs after the delay line
  // --------------------------------------------------------------------------
  logic [3:0][27:0] tag_rdata_delayed;
  logic [7:0][63:0] data_rdata_delayed;
  logic [1:0][31:0] check_rdata_delayed;
  logic             arready_delayed;
  logic             rvalid_delayed;
  logic [1:0]       rid_delayed;
  logic [63:0]      rdata_delayed;
  logic [1:0]       rresp_delayed;
  logic             rlast_delayed;
  logic             awready_delayed;
  logic             wready_delayed;
  logic             bvalid_delayed;
  logic [1:0]       bresp_delayed;
  logic [15:0]      cfg_rd_data_delayed;

  // --------------------------------------------------------------------------
  // Configuration and events
  // --------------------------------------------------------------------------
  logic        mst_cfg_wr_valid;
  logic [5:0]  mst_cfg_wr_index;
  logic [15:0] mst_cfg_wr_data;
  logic        mst_cfg_rd_valid;
  logic [5:0]  mst_cfg_rd_index;
  logic        mst_ev_correctable;
  logic        mst_ev_uncorrectable;
  logic [1:0]  mst_ev_axi_error;
  logic [15:0] cfg_rd_data;
  logic        mismatch;
  logic        inject_valid;
  logic [3:0]  inject_group;

  // --------------------------------------------------------------------------
  // Checker outputs, compared only
  // --------------------------------------------------------------------------
  logic [3:0]       chk_tag_ce;
  logic [3:0]       chk_tag_we;
  logic [5:0]       chk_tag_addr;
  logic [27:0]      chk_tag_wdata;
  logic [7:0]       chk_data_ce;
  logic [7:0]       chk_data_we;
  logic [1:0][7:0]  chk_bank_addr;
  logic [1:0][63:0] chk_data_wdata;
  logic [1:0]       chk_check_ce;
  logic [1:0]       chk_check_we;
  logic [1:0][31:0] chk_check_wdata;
  logic             chk_arvalid;
  logic [1:0]       chk_arid;
  logic [31:0]      chk_araddr;
  logic [7:0]       chk_arlen;
  logic [2:0]       chk_arsize;
  logic [1:0]       chk_arburst;
  logic             chk_rready;
  logic             chk_awvalid;
  logic [31:0]      chk_awaddr;
  logic [2:0]       chk_awsize;
  logic             chk_wvalid;
  logic [63:0]      chk_wdata;
  logic [7:0]       chk_wstrb;
  logic             chk_bready;
  logic             chk_cfg_wr_valid;
  logic [5:0]       chk_cfg_wr_index;
  logic [15:0]      chk_cfg_wr_data;
  logic             chk_cfg_rd_valid;
  logic [5:0]       chk_cfg_rd_index;
  logic             chk_ev_correctable;
  logic             chk_ev_uncorrectable;
  logic [1:0]       chk_ev_axi_error;

  // --------------------------------------------------------------------------
  // Master lane
  // --------------------------------------------------------------------------
  l1d_lane u_master (
    .clk              (clk),
    .rst              (rst_master),
    .scan_en          (scan_en),
    .req_valid        (mst_req_valid),
    .req_ready        (mst_req_ready),
    .req_write        (mst_req_write),
    .req_uncached     (mst_req_uncached),
    .req_size         (mst_req_size),
    .req_id           (mst_req_id),
    .req_addr         (mst_req_addr),
    .req_wdata        (mst_req_wdata),
    .rsp_valid        (mst_rsp_valid),
    .rsp_id           (mst_rsp_id),
    .rsp_rdata        (mst_rsp_rdata),
    .rsp_error        (mst_rsp_error),
    .tag_ce           (tag_ce),
    .tag_we           (tag_we),
    .tag_addr         (tag_addr),
    .tag_wdata        (tag_wdata),
    .tag_rdata        (tag_rdata),
    .data_ce          (data_ce),
    .data_we          (data_we),
    .bank_addr        (bank_addr),
    .data_wdata       (data_wdata),
    .data_rdata       (data_rdata),
    .check_ce         (check_ce),
    .check_we         (check_we),
    .check_wdata      (check_wdata),
    .check_rdata      (check_rdata),
    .arvalid          (axi_arvalid),
    .arready          (axi_arready),
    .arid             (axi_arid),
    .araddr           (axi_araddr),
    .arlen            (axi_arlen),
    .arsize           (axi_arsize),
    .arburst          (axi_arburst),
    .rvalid           (axi_rvalid),
    .rready           (axi_rready),
    .rid              (axi_rid),
    .rdata            (axi_rdata),
    .rresp            (axi_rresp),
    .rlast            (axi_rlast),
    .awvalid          (axi_awvalid),
    .awready          (axi_awready),
    .awaddr           (axi_awaddr),
    .awsize           (axi_awsize),
    .wvalid           (axi_wvalid),
    .wready           (axi_wready),
    .wdata            (axi_wdata),
    .wstrb            (axi_wstrb),
    .bvalid           (axi_bvalid),
    .bready           (axi_bready),
    .bresp            (axi_bresp),
    .cfg_wr_valid     (mst_cfg_wr_valid),
    .cfg_wr_index     (mst_cfg_wr_index),
    .cfg_wr_data      (mst_cfg_wr_data),
    .cfg_rd_valid     (mst_cfg_rd_valid),
    .cfg_rd_index     (mst_cfg_rd_index),
    .cfg_rd_data      (cfg_rd_data),
    .ev_correctable   (mst_ev_correctable),
    .ev_uncorrectable (mst_ev_uncorrectable),
    .ev_axi_error     (mst_ev_axi_error)
  );

  // --------------------------------------------------------------------------
  // Checker lane
  // --------------------------------------------------------------------------
  l1d_lane u_checker (
    .clk              (clk),
    .rst              (rst_checker),
    .scan_en          (scan_en),
    .req_valid        (chk_req_valid),
    .req_ready        (chk_req_ready),
    .req_write        (chk_req_write),
    .req_uncached     (chk_req_uncached),
    .req_size         (chk_req_size),
    .req_id           (chk_req_id),
    .req_addr         (chk_req_addr),
    .req_wdata        (chk_req_wdata),
    .rsp_valid        (chk_rsp_valid),
    .rsp_id           (chk_rsp_id),
    .rsp_rdata        (chk_rsp_rdata),
    .rsp_error        (chk_rsp_error),
    .tag_ce           (chk_tag_ce),
    .tag_we           (chk_tag_we),
    .tag_addr         (chk_tag_addr),
    .tag_wdata        (chk_tag_wdata),
    .tag_rdata        (tag_rdata_delayed),
    .data_ce          (chk_data_ce),
    .data_we          (chk_data_we),
    .bank_addr        (chk_bank_addr),
    .data_wdata       (chk_data_wdata),
    .data_rdata       (data_rdata_delayed),
    .check_ce         (chk_check_ce),
    .check_we         (chk_check_we),
    .check_wdata      (chk_check_wdata),
    .check_rdata      (check_rdata_delayed),
    .arvalid          (chk_arvalid),
    .arready          (arready_delayed),
    .arid             (chk_arid),
    .araddr           (chk_araddr),
    .arlen            (chk_arlen),
    .arsize           (chk_arsize),
    .arburst          (chk_arburst),
    .rvalid           (rvalid_delayed),
    .rready           (chk_rready),
    .rid              (rid_delayed),
    .rdata            (rdata_delayed),
    .rresp            (rresp_delayed),
    .rlast            (rlast_delayed),
    .awvalid          (chk_awvalid),
    .awready          (awready_delayed),
    .awaddr           (chk_awaddr),
    .awsize           (chk_awsize),
    .wvalid           (chk_wvalid),
    .wready           (wready_delayed),
    .wdata            (chk_wdata),
    .wstrb            (chk_wstrb),
    .bvalid           (bvalid_delayed),
    .bready           (chk_bready),
    .bresp            (bresp_delayed),
    .cfg_wr_valid     (chk_cfg_wr_valid),
    .cfg_wr_index     (chk_cfg_wr_index),
    .cfg_wr_data      (chk_cfg_wr_data),
    .cfg_rd_valid     (chk_cfg_rd_valid),
    .cfg_rd_index     (chk_cfg_rd_index),
    .cfg_rd_data      (cfg_rd_data_delayed),
    .ev_correctable   (chk_ev_correctable),
    .ev_uncorrectable (chk_ev_uncorrectable),
    .ev_axi_error     (chk_ev_axi_error)
  );

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------
  l1d_delay u_delay (
    .clk                 (clk),
    .rst_master          (rst_master),
    .rst_checker         (rst_checker),
    .tag_rdata           (tag_rdata),
    .data_rdata          (data_rdata),
    .check_rdata         (check_rdata),
    .arready             (axi_arready),
    .rvalid              (axi_rvalid),
    .rid                 (axi_rid),
    .rdata               (axi_rdata),
    .rresp               (axi_rresp),
    .rlast               (axi_rlast),
    .awready             (axi_awready),
    .wready              (axi_wready),
    .bvalid              (axi_bvalid),
    .bresp               (axi_bresp),
    .cfg_rd_data         (cfg_rd_data),
    .tag_rdata_delayed   (tag_rdata_delayed),
    .data_rdata_delayed  (data_rdata_delayed),
    .check_rdata_delayed (check_rdata_delayed),
    .arready_delayed     (arready_delayed),
    .rvalid_delayed      (rvalid_delayed),
    .rid_delayed         (rid_delayed),
    .rdata_delayed       (rdata_delayed),
    .rresp_delayed       (rresp_delayed),
    .rlast_delayed       (rlast_delayed),
    .awready_delayed     (awready_delayed),
    .wready_delayed      (wready_delayed),
    .bvalid_delayed      (bvalid_delayed),
    .bresp_delayed       (bresp_delayed),
    .cfg_rd_data_delayed (cfg_rd_data_delayed)
  );

  // --------------------------------------------------------------------------
  // Comparator
  // --------------------------------------------------------------------------
  l1d_compare u_compare (
    .clk                  (clk),
    .rst_master           (rst_master),
    .rst_checker          (rst_checker),
    .inject_valid         (inject_valid),
    .inject_group         (inject_group),
    .mst_req_ready        (mst_req_ready),
    .mst_rsp_valid        (mst_rsp_valid),
    .mst_rsp_id           (mst_rsp_id),
    .mst_rsp_rdata        (mst_rsp_rdata),
    .mst_rsp_error        (mst_rsp_error),
    .mst_tag_ce           (tag_ce),
    .mst_tag_we           (tag_we),
    .mst_tag_addr         (tag_addr),
    .mst_tag_wdata        (tag_wdata),
    .mst_data_ce          (data_ce),
    .mst_data_we          (data_we),
    .mst_bank_addr        (bank_addr),
    .mst_data_wdata       (data_wdata),
    .mst_check_ce         (check_ce),
    .mst_check_we         (check_we),
    .mst_check_wdata      (check_wdata),
    .mst_arvalid          (axi_arvalid),
    .mst_arid             (axi_arid),
    .mst_araddr           (axi_araddr),
    .mst_arlen            (axi_arlen),
    .mst_arsize           (axi_arsize),
    .mst_arburst          (axi_arburst),
    .mst_rready           (axi_rready),
    .mst_awvalid          (axi_awvalid),
    .mst_awaddr           (axi_awaddr),
    .mst_awsize           (axi_awsize),
    .mst_wvalid           (axi_wvalid),
    .mst_wdata            (axi_wdata),
    .mst_wstrb            (axi_wstrb),
    .mst_bready           (axi_bready),
    .mst_cfg_wr_valid     (mst_cfg_wr_valid),
    .mst_cfg_wr_index     (mst_cfg_wr_index),
    .mst_cfg_wr_data      (mst_cfg_wr_data),
    .mst_cfg_rd_valid     (mst_cfg_rd_valid),
    .mst_cfg_rd_index     (mst_cfg_rd_index),
    .mst_ev_correctable   (mst_ev_correctable),
    .mst_ev_uncorrectable (mst_ev_uncorrectable),
    .mst_ev_axi_error     (mst_ev_axi_error),
    .chk_req_ready        (chk_req_ready),
    .chk_rsp_valid        (chk_rsp_valid),
    .chk_rsp_id           (chk_rsp_id),
    .chk_rsp_rdata        (chk_rsp_rdata),
    .chk_rsp_error        (chk_rsp_error),
    .chk_tag_ce           (chk_tag_ce),
    .chk_tag_we           (chk_tag_we),
    .chk_tag_addr         (chk_tag_addr),
    .chk_tag_wdata        (chk_tag_wdata),
    .chk_data_ce          (chk_data_ce),
    .chk_data_we          (chk_data_we),
    .chk_bank_addr        (chk_bank_addr),
    .chk_data_wdata       (chk_data_wdata),
    .chk_check_ce         (chk_check_ce),
    .chk_check_we         (chk_check_we),
    .chk_check_wdata      (chk_check_wdata),
    .chk_arvalid          (chk_arvalid),
    .chk_arid             (chk_arid),
    .chk_araddr           (chk_araddr),
    .chk_arlen            (chk_arlen),
    .chk_arsize           (chk_arsize),
    .chk_arburst          (chk_arburst),
    .chk_rready           (chk_rready),
    .chk_awvalid          (chk_awvalid),
    .chk_awaddr           (chk_awaddr),
    .chk_awsize           (chk_awsize),
    .chk_wvalid           (chk_wvalid),
    .chk_wdata            (chk_wdata),
    .chk_wstrb            (chk_wstrb),
    .chk_bready           (chk_bready),
    .chk_cfg_wr_valid     (chk_cfg_wr_valid),
    .chk_cfg_wr_index     (chk_cfg_wr_index),
    .chk_cfg_wr_data      (chk_cfg_wr_data),
    .chk_cfg_rd_valid     (chk_cfg_rd_valid),
    .chk_cfg_rd_index     (chk_cfg_rd_index),
    .chk_ev_correctable   (chk_ev_correctable),
    .chk_ev_uncorrectable (chk_ev_uncorrectable),
    .chk_ev_axi_error     (chk_ev_axi_error),
    .mismatch             (mismatch),
    .fcu_err              (fcu_err)
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  l1d_cfg u_cfg (
    .clk              (clk),
    .rst              (rst_master),
    .wr_valid         (mst_cfg_wr_valid),
    .wr_index         (mst_cfg_wr_index),
    .wr_data          (mst_cfg_wr_data),
    .rd_valid         (mst_cfg_rd_valid),
    .rd_index         (mst_cfg_rd_index),
    .rd_data          (cfg_rd_data),
    .ev_correctable   (mst_ev_correctable),
    .ev_uncorrectable (mst_ev_uncorrectable),
    .ev_axi_error     (mst_ev_axi_error),
    .mismatch         (mismatch),
    .inject_valid     (inject_valid),
    .inject_group     (inject_group)
  );

  // --------------------------------------------------------------------------
  // Tag arrays
  // --------------------------------------------------------------------------
  l1d_sram_tag u_tag0 (
    .clk          (clk),
    .enable       (tag_ce[0]),
    .write_enable (tag_we[0]),
    .address      (tag_addr),
    .write_data   (tag_wdata),
    .read_data    (tag_rdata[0])
  );

  l1d_sram_tag u_tag1 (
    .clk          (clk),
    .enable       (tag_ce[1]),
    .write_enable (tag_we[1]),
    .address      (tag_addr),
    .write_data   (tag_wdata),
    .read_data    (tag_rdata[1])
  );

  l1d_sram_tag u_tag2 (
    .clk          (clk),
    .enable       (tag_ce[2]),
    .write_enable (tag_we[2]),
    .address      (tag_addr),
    .write_data   (tag_wdata),
    .read_data    (tag_rdata[2])
  );

  l1d_sram_tag u_tag3 (
    .clk          (clk),
    .enable       (tag_ce[3]),
    .write_enable (tag_we[3]),
    .address      (tag_addr),
    .write_data   (tag_wdata),
    .read_data    (tag_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Data arrays, bank 0
  // --------------------------------------------------------------------------
  l1d_sram_data u_data_b0_w0 (
    .clk          (clk),
    .enable       (data_ce[0]),
    .write_enable (data_we[0]),
    .address      (bank_addr[0]),
    .write_data   (data_wdata[0]),
    .read_data    (data_rdata[0])
  );

  l1d_sram_data u_data_b0_w1 (
    .clk          (clk),
    .enable       (data_ce[1]),
    .write_enable (data_we[1]),
    .address      (bank_addr[0]),
    .write_data   (data_wdata[0]),
    .read_data    (data_rdata[1])
  );

  l1d_sram_data u_data_b0_w2 (
    .clk          (clk),
    .enable       (data_ce[2]),
    .write_enable (data_we[2]),
    .address      (bank_addr[0]),
    .write_data   (data_wdata[0]),
    .read_data    (data_rdata[2])
  );

  l1d_sram_data u_data_b0_w3 (
    .clk          (clk),
    .enable       (data_ce[3]),
    .write_enable (data_we[3]),
    .address      (bank_addr[0]),
    .write_data   (data_wdata[0]),
    .read_data    (data_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Data arrays, bank 1
  // --------------------------------------------------------------------------
  l1d_sram_data u_data_b1_w0 (
    .clk          (clk),
    .enable       (data_ce[4]),
    .write_enable (data_we[4]),
    .address      (bank_addr[1]),
    .write_data   (data_wdata[1]),
    .read_data    (data_rdata[4])
  );

  l1d_sram_data u_data_b1_w1 (
    .clk          (clk),
    .enable       (data_ce[5]),
    .write_enable (data_we[5]),
    .address      (bank_addr[1]),
    .write_data   (data_wdata[1]),
    .read_data    (data_rdata[5])
  );

  l1d_sram_data u_data_b1_w2 (
    .clk          (clk),
    .enable       (data_ce[6]),
    .write_enable (data_we[6]),
    .address      (bank_addr[1]),
    .write_data   (data_wdata[1]),
    .read_data    (data_rdata[6])
  );

  l1d_sram_data u_data_b1_w3 (
    .clk          (clk),
    .enable       (data_ce[7]),
    .write_enable (data_we[7]),
    .address      (bank_addr[1]),
    .write_data   (data_wdata[1]),
    .read_data    (data_rdata[7])
  );

  // --------------------------------------------------------------------------
  // Check byte arrays
  // --------------------------------------------------------------------------
  l1d_sram_check u_check_b0 (
    .clk          (clk),
    .enable       (check_ce[0]),
    .write_enable (check_we[0]),
    .address      (bank_addr[0]),
    .write_data   (check_wdata[0]),
    .read_data    (check_rdata[0])
  );

  l1d_sram_check u_check_b1 (
    .clk          (clk),
    .enable       (check_ce[1]),
    .write_enable (check_we[1]),
    .address      (bank_addr[1]),
    .write_data   (check_wdata[1]),
    .read_data    (check_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched in layout, which drives these pins.
  assign scan_out = '0;

endmodule
