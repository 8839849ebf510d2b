# ============================================================================
# laiwu_l1d.toml : sign-off configuration of the lockstep cache
# ============================================================================

include = ["signoff/laiwu_l1d.limits.toml", "signoff/laiwu_l1d.common.toml", "signoff/laiwu_l1d.sources.toml"]
design  = "design.json"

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
[files]
synth = "build/synth/laiwu_l1d.v"
def   = "build/final/laiwu_l1d.def"
gds   = "build/final/laiwu_l1d.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make views writes them into build/views, and make views-commit copies them into views.
[[rebuilt]]
committed = "views/laiwu_l1d.lef"
built     = "build/views/laiwu_l1d.lef"

[[rebuilt]]
committed = "views/laiwu_l1d_SS.lib"
built     = "build/views/laiwu_l1d_SS.lib"

[[rebuilt]]
committed = "views/laiwu_l1d_TT.lib"
built     = "build/views/laiwu_l1d_TT.lib"

[[rebuilt]]
committed = "views/laiwu_l1d_FF.lib"
built     = "build/views/laiwu_l1d_FF.lib"

[[rebuilt]]
committed = "views/laiwu_l1d_func.sdc"
built     = "build/views/laiwu_l1d_func.sdc"

[[rebuilt]]
committed = "views/laiwu_l1d_shift.sdc"
built     = "build/views/laiwu_l1d_shift.sdc"

# ----------------------------------------------------------------------------
# Directed bench
# ----------------------------------------------------------------------------
# The shortest reset (3 cycles) at both core ports and a store burst behind a window store. The sign-off
# command counts these runs for coverage and mutants; make directed-runs reads their checks and figures.
[[extra_bench]]
top      = "l1d_tb_directed"
files    = ["tb/l1d_fault_pkg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/fakeram7_64x28.sv", "tb/l1d_tb_pkg.sv", "tb/l1d_tb_core.sv", "tb/l1d_tb_axi_slave.sv",
            "tb/l1d_tb_directed.sv"]
plusargs = ["+test=reset3", "+test=store_burst"]

# ----------------------------------------------------------------------------
# Goals of release 1.3
# ----------------------------------------------------------------------------
# Targets of the spare-cell respin beside the specification's limits: setup in func at SS, hold at every
# corner, and static drop at the virus power on the worse rail
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.070

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "ir_drop_pct"
max    = 2.16
