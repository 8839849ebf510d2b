// ============================================================================
// l1d_scan_cells.sv : scan flop and clock gate models for shift
// ============================================================================

// The kit's own models of these cells are built on tables that Verilator does not read. The
// function is the same: the flop stores the inverse of the selected input, and the gate latches its
// enable while the clock is low.

`define L1D_SCAN_FLOP(cell) \
module cell (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define L1D_CLOCK_GATE(cell) \
module cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable_latched; \
  always_latch if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

// scan flops
`L1D_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`L1D_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`L1D_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`L1D_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`L1D_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`L1D_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`L1D_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`L1D_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`L1D_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`L1D_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`L1D_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`L1D_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// clock gates
`L1D_CLOCK_GATE(ICGx1_ASAP7_75t_R)
