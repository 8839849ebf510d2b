# ============================================================================
# laiwu_l1d_eco2.toml : sign-off of the metal-only ECO 2 (release 1.4)
# ============================================================================

include = ["signoff/laiwu_l1d.limits.toml", "signoff/laiwu_l1d.common.toml", "signoff/laiwu_l1d.sources.toml"]
design  = "design_eco2.json"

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
# files.synth is release 1.3's synthesis with the ECO's gates patched in (make eco2-synth-patched): a fresh
# synthesis of the patched RTL restructures the engine's check-bit trees, and two of their registers stay
# undecided against the routed netlist. The rtl check compares with the patched RTL.
[files]
synth = "build/eco2/synth_patched/laiwu_l1d.v"
def   = "build/eco2/final/laiwu_l1d.def"
gds   = "build/eco2/final/laiwu_l1d.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The abstract is release 1.3's; the timing models and constraints are the ECO's own.
[[rebuilt]]
committed = "views/laiwu_l1d.lef"
built     = "build/eco2/build/views/laiwu_l1d.lef"

[[rebuilt]]
committed = "views/eco2/laiwu_l1d_SS.lib"
built     = "build/eco2/build/views/laiwu_l1d_SS.lib"

[[rebuilt]]
committed = "views/eco2/laiwu_l1d_TT.lib"
built     = "build/eco2/build/views/laiwu_l1d_TT.lib"

[[rebuilt]]
committed = "views/eco2/laiwu_l1d_FF.lib"
built     = "build/eco2/build/views/laiwu_l1d_FF.lib"

[[rebuilt]]
committed = "views/eco2/laiwu_l1d_func.sdc"
built     = "build/eco2/build/views/laiwu_l1d_func.sdc"

[[rebuilt]]
committed = "views/eco2/laiwu_l1d_shift.sdc"
built     = "build/eco2/build/views/laiwu_l1d_shift.sdc"

# ----------------------------------------------------------------------------
# Directed bench
# ----------------------------------------------------------------------------
# The patched runs: shortest reset, store burst behind a window store, and both counter orders at B
# latencies 1 to 8. The sign-off command counts them for coverage and mutants; make directed-eco2 reads
# their checks and figures.
[[extra_bench]]
top      = "l1d_tb_directed"
files    = ["build/eco2/src/tb/l1d_fault_pkg.sv", "build/eco2/src/tb/models/fakeram_256x64.sv",
            "build/eco2/src/tb/models/fakeram7_256x32.sv", "build/eco2/src/tb/models/fakeram7_64x28.sv",
            "build/eco2/src/tb/l1d_tb_pkg.sv", "build/eco2/src/tb/l1d_tb_core.sv",
            "build/eco2/src/tb/l1d_tb_axi_slave.sv", "build/eco2/src/tb/l1d_tb_directed.sv"]
plusargs = ["+test=reset3", "+test=store_burst", "+test=write_then_error", "+test=error_then_write"]

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Release 1.3's base layers stand as if on silicon, so only metal and vias from V1 to M5 may change. M1 is
# not held here: the command counts the wires, vias and fill on a held layer, and every spare pin is an M1
# shape, so each V1 via that joins a spare is an M1 change by its rule. The M1 mask is judged by the mask
# list (make masks-eco2), which must show M1 unchanged, with a planted M1 fault that it must catch.
[frozen]
start  = "build/final/laiwu_l1d.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only fix on release 1.3 changes masks from V1 to M5 alone"

# ----------------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------------
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.070

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "ir_drop_pct"
max    = 2.16

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The ECO stage's own count: 93 nets with new or cut branches and 46 new nets
[[goal]]
figure = "nets_rerouted"
max    = 139

# A plain store behind a 32-bit window store, with no window store behind it, waits no hold-off.
[[goal]]
figure = "bench_store_wait_behind_window_cycles"
max    = 0
