// ============================================================================
// fakeram7_64x28.sv : tag array macro model, 64 x 28
// ============================================================================

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] mem [64];
  int          id;

  // Power-up contents are random, as in silicon, so no X reaches the lanes.
  initial begin
    id = l1d_fault_pkg::macro_id($sformatf("%m"));
    for (int row = 0; row < 64; row++) begin
      mem[row] = 28'($urandom());
    end
    rd_out = 28'($urandom());
  end

  // Read and write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        l1d_fault_pkg::written(id, int'(addr_in));
        rd_out <= 28'(l1d_fault_pkg::faulty_read(id, int'(addr_in), 64'(wd_in)));
      end else begin
        rd_out <= 28'(l1d_fault_pkg::faulty_read(id, int'(addr_in), 64'(mem[addr_in])));
      end
    end
  end

endmodule
