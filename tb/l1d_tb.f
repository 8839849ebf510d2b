// ============================================================================
// l1d_tb.f : testbench files in compile order, after the RTL
// ============================================================================
tb/l1d_fault_pkg.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_64x28.sv
tb/l1d_tb_pkg.sv
tb/l1d_tb_core.sv
tb/l1d_tb_axi_slave.sv
tb/l1d_tb_checks.sv
tb/l1d_tb.sv
