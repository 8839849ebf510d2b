// ============================================================================
// l1d_power_dump.sv : switching dump of the cache under test
// ============================================================================

module l1d_power_dump;

  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, l1d_tb.dut);
    end
  end

  // The workload run prints no time stamps, so the end of the run sets its window.
  final begin
    $display("FIGURE run_end_ns %0d", longint'($realtime / 1ns));
  end

endmodule
