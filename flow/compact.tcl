# ============================================================================
# compact.tcl : settings of the compact derivative
# ============================================================================

set ::grade compact

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Release 1.3 repairs setup to zero slack. The derivative repairs every stage to a margin, so that the
# paths below the goal of +62.5 ps take stronger cells where they stand: placement, where the wires are
# estimates, aims higher than the later stages.
set ::place_setup_margin 80
set ::setup_margin       70
