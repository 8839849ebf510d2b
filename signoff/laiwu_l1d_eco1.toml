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
