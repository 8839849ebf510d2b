# ============================================================================
# laiwu_l1d_eco1.toml : sign-off configuration of functional ECO 1
# ============================================================================

include = ["signoff/laiwu_l1d.limits.toml", "signoff/laiwu_l1d.common.toml", "signoff/laiwu_l1d.sources.toml"]
name    = "laiwu_l1d-eco1"
design  = "design_eco1.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The reference netlist is the patched RTL's, synthesized on its own and never placed.
[files]
synth = "build/eco1/synth/laiwu_l1d.v"
def   = "build/eco1/final/laiwu_l1d.def"
gds   = "build/eco1/final/laiwu_l1d.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make eco1-views writes them into build/eco1/views_build/views, and make eco1-views-commit copies the
# models and constraints into views/eco1. Pins and outline are frozen, so the LEF is the release's.
[[rebuilt]]
committed = "views/laiwu_l1d.lef"
built     = "build/eco1/views_build/views/laiwu_l1d.lef"

[[rebuilt]]
committed = "views/eco1/laiwu_l1d_SS.lib"
built     = "build/eco1/views_build/views/laiwu_l1d_SS.lib"

[[rebuilt]]
committed = "views/eco1/laiwu_l1d_TT.lib"
built     = "build/eco1/views_build/views/laiwu_l1d_TT.lib"

[[rebuilt]]
committed = "views/eco1/laiwu_l1d_FF.lib"
built     = "build/eco1/views_build/views/laiwu_l1d_FF.lib"

[[rebuilt]]
committed = "views/eco1/laiwu_l1d_func.sdc"
built     = "build/eco1/views_build/views/laiwu_l1d_func.sdc"

[[rebuilt]]
committed = "views/eco1/laiwu_l1d_shift.sdc"
built     = "build/eco1/views_build/views/laiwu_l1d_shift.sdc"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/final/laiwu_l1d.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 is patched into the signed-off layout of release 1.1"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed"
max    = 500

[[goal]]
figure = "cells_moved"
max    = 0

# Targets of the ECO beside the specification's limits: setup in func at SS, hold at every corner, and
# static drop at the virus power on the worse rail
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.070

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "ir_drop_pct"
max    = 2.16
