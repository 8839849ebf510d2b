# laiwu_l1d_compact: the specification's limits of the compact derivative
kind  = "block"
kit   = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

# Clock by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25              # 800 MHz
uncertainty_ns = [0.010, 0.030]    # hold, setup

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# Core ports
[[timing.port]]
name      = "mst_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "chk_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AXI port
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[limits]
ir_drop_pct = 2.4                  # 3% per rail at 1.25 times the power-virus power

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
macro_mw = { fakeram_256x64 = 0.72 }   # its view gives 2.28 mW at 800 MHz; a data SRAM accessed every cycle is 3.0 mW

[[goal]]
figure = "bench_hit_load_cycles"   # 1,000 back-to-back hitting loads
max    = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 4

[[goal]]
figure = "bench_mismatch_latency_cycles"
max    = 7

# Outline of the derivative: 65% starting utilization of the L
[[goal]]
figure = "die_area_um2"           # the 177.12 um box (177.12 x 177.12 = 31,372 um2)
max    = 31400
