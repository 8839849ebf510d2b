# ============================================================================
# laiwu_l1d_compact.toml : sign-off of the compact derivative (release 1.8)
# ============================================================================

include = ["signoff/laiwu_l1d_compact.limits.toml", "signoff/laiwu_l1d.common.toml",
           "signoff/laiwu_l1d_compact.sources.toml"]
design  = "design_compact.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The derivative is synthesized from release 1.7's function (the RTL with the patches of eco/), so files.synth
# is the netlist that its layout comes from (make compact-synth).
[files]
synth = "build/compact/synth/laiwu_l1d.v"
def   = "build/compact/final/laiwu_l1d.def"
gds   = "build/compact/final/laiwu_l1d.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The derivative's pins are scaled to its outline, so it has an abstract of its own besides its timing
# models and constraints (make compact-views, make compact-views-commit).
[[rebuilt]]
committed = "views/compact/laiwu_l1d.lef"
built     = "build/compact/views/laiwu_l1d.lef"

[[rebuilt]]
committed = "views/compact/laiwu_l1d_SS.lib"
built     = "build/compact/views/laiwu_l1d_SS.lib"

[[rebuilt]]
committed = "views/compact/laiwu_l1d_TT.lib"
built     = "build/compact/views/laiwu_l1d_TT.lib"

[[rebuilt]]
committed = "views/compact/laiwu_l1d_FF.lib"
built     = "build/compact/views/laiwu_l1d_FF.lib"

[[rebuilt]]
committed = "views/compact/laiwu_l1d_func.sdc"
built     = "build/compact/views/laiwu_l1d_func.sdc"

[[rebuilt]]
committed = "views/compact/laiwu_l1d_shift.sdc"
built     = "build/compact/views/laiwu_l1d_shift.sdc"

# ----------------------------------------------------------------------------
# Directed bench
# ----------------------------------------------------------------------------
# The patched runs: shortest reset, store burst behind a window store, both counter orders at B latencies
# 1 to 8, and six forward-progress runs (a parked miss, the one-at-a-time read path, a store behind
# installs, the AR order, the install order and the scrub slot), each against a stream of younger traffic.
# The sign-off command counts them for coverage and mutants; make directed-runs reads their checks and
# figures.
[[extra_bench]]
top      = "l1d_tb_directed"
files    = ["build/progress/src/tb/l1d_fault_pkg.sv", "build/progress/src/tb/models/fakeram_256x64.sv",
            "build/progress/src/tb/models/fakeram7_256x32.sv", "build/progress/src/tb/models/fakeram7_64x28.sv",
            "build/progress/src/tb/l1d_tb_pkg.sv", "build/progress/src/tb/l1d_tb_core.sv",
            "build/progress/src/tb/l1d_tb_axi_slave.sv", "build/progress/src/tb/l1d_tb_directed.sv"]
plusargs = ["+test=reset3", "+test=store_burst", "+test=write_then_error", "+test=error_then_write",
            "+test=parked_miss", "+test=side_order", "+test=store_behind_fills", "+test=ar_order",
            "+test=install_order", "+test=scrub_order"]

# ----------------------------------------------------------------------------
# Goals of release 1.8
# ----------------------------------------------------------------------------
# Margins of the derivative (specification, section on the derivative): setup 5% of the period in func at
# SS, hold at every corner, and static drop 10% under the limit at the virus power. The outline's goal
# stands in the locked limits.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0625

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "ir_drop_pct"
max    = 2.16

# A plain store behind a 32-bit window store, with no window store behind it, waits no hold-off.
[[goal]]
figure = "bench_store_wait_behind_window_cycles"
max    = 0
