// ============================================================================
// fakeram7_256x32.sv : check byte macro model, 256 x 32
// ============================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];
  int          id;

  // Power-up contents are random, as in silicon, so no X reaches the lanes,
  // unless the four-state reset test asks for unknown ones.
  initial begin
    id = l1d_fault_pkg::macro_id($sformatf("%m"));
    for (int row = 0; row < 256; row++) begin
      mem[row] = l1d_fault_pkg::unknown_power_up ? 'x : 32'($urandom());
    end
    rd_out = l1d_fault_pkg::unknown_power_up ? 'x : 32'($urandom());
  end

  // Read and write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        l1d_fault_pkg::written(id, int'(addr_in));
        rd_out <= 32'(l1d_fault_pkg::faulty_read(id, int'(addr_in), 64'(wd_in)));
      end else begin
        rd_out <= 32'(l1d_fault_pkg::faulty_read(id, int'(addr_in), 64'(mem[addr_in])));
      end
    end
  end

endmodule
