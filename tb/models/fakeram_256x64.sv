// ============================================================================
// fakeram_256x64.sv : data array macro model, 256 x 64
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  int          id;

  // Power-up contents are random, as in silicon, so no X reaches the lanes.
  initial begin
    id = l1d_fault_pkg::macro_id($sformatf("%m"));
    for (int row = 0; row < 256; row++) begin
      mem[row] = {$urandom(), $urandom()};
    end
    rd_out = {$urandom(), $urandom()};
  end

  // Read and write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        l1d_fault_pkg::written(id, int'(addr_in));
        rd_out <= 64'(l1d_fault_pkg::faulty_read(id, int'(addr_in), 64'(wd_in)));
      end else begin
        rd_out <= 64'(l1d_fault_pkg::faulty_read(id, int'(addr_in), 64'(mem[addr_in])));
      end
    end
  end

endmodule
