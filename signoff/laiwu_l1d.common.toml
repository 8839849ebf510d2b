# ============================================================================
# laiwu_l1d.common.toml : ports, macros and rules of every configuration
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The modes and their constraints stand in each configuration, since the 937.5 MHz grade has its own.
# The specification budgets the core and AXI ports in func. The same budgets hold in shift, and the
# error pair and scan ports take the core ports' 500 ps, since the specification names none for them.
[[timing.port]]
name      = "mst_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "chk_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "fcu_err*"
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/l1d_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/l1d_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

# The kit ships only an empty stub for this one.
[[macro]]
name  = "fakeram7_64x28"
model = ["tb/l1d_fault_pkg.sv", "tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The window leaves out the tag walk after reset and the preload ahead of the virus traffic. The bump
# feed points stand in the included laiwu_l1d.sources.toml, which scripts/power_sources.py writes.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# scan_en is timed in shift, so the shift mode sees the synchronizer too.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func", "shift"]
reason = "asynchronous reset pin, synchronized by two flops into a synchronous reset"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "AXI4 ARLEN is eight bits wide; reads are one beat or one eight-beat line, so bits 7 to 3 stay zero"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "bit 1 of a response alone marks SLVERR and DECERR, which count alike; bit 0 only tells them apart"
