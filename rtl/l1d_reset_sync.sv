// ============================================================================
// l1d_reset_sync.sv : two-flop reset synchronizer, active-high output
// ============================================================================

module l1d_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage;

  // Plain flops without asynchronous reset, because the kit's scan flops
  // have none. The reset therefore needs two clock edges to assert.
  always_ff @(posedge clk) begin
    stage <= ~rst_n;
    rst   <= stage;
  end

endmodule
