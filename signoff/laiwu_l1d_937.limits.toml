# laiwu_l1d_937: the specification's limits of the 937.5 MHz grade
kind  = "block"
kit   = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

# Clock by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.066             # 937.5 MHz, the LPDDR5X-7500 command clock, rounded down
uncertainty_ns = [0.010, 0.030]    # hold, setup

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# Core ports: the same time outside the block as the 800 MHz grade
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

# AXI port: the interconnect across the cluster is no faster at this grade
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[limits]
ir_drop_pct = 2.4                  # 3% per rail at 1.25 times the power-virus power of this grade

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
# A data SRAM accessed every cycle draws 3.0 mW at 800 MHz, 3.52 mW at 937.5 MHz; its view gives 2.65 mW
# there (1.345 pJ on each clock edge and 0.129 mW of leakage). The other two views exceed their charges.
macro_mw = { fakeram_256x64 = 0.87 }

[[goal]]
figure = "bench_hit_load_cycles"   # 1,000 back-to-back hitting loads
max    = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 4

[[goal]]
figure = "bench_mismatch_latency_cycles"
max    = 7

# Outline of the 800 MHz grade: the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max    = 37800
