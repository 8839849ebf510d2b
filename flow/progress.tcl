# ============================================================================
# progress.tcl : settings of release 1.7
# ============================================================================

set ::grade progress

# ----------------------------------------------------------------------------
# Inner corner relief
# ----------------------------------------------------------------------------
# Release 1.7 synthesizes to about 1,200 more cells than release 1.3 in the same outline. With release 1.3's
# 10 um bands, the repair buffers on nets that turn at the inner corner were placed in packed rows there
# again, and the final route left 3 to 7 slew misses on wires of 200 to 290 um between pins 20 to 30 um
# apart. The half-density bands are widened to 15 um on each side of the corner.
set ::corner_relief 15.0

proc grade_hook {point} {
    if {$point eq "global_place"} {
        corner_relief_bands $::corner_relief
    }
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Repaired to zero slack, release 1.7's worst paths (S3 tag syndrome to the store buffer's fill waits, with
# the launching clock up to 43 ps late) end at +58 ps at sign-off, under the +70 ps goal. Every stage repairs
# to a margin instead, with more at placement, where the wires are estimates.
set ::place_setup_margin 80
set ::setup_margin       70
