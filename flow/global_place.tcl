# ============================================================================
# global_place.tcl : global placement, spare cells and scan stitching
# ============================================================================

source flow/setup.tcl

read_db $build/swap/$design.odb
read_sdc $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Every signal between the legs turns at the inner corner, and the unfenced logic packs the rows there
# tightest. A 10 um band on both sides of the corner is held to half density while the cells spread,
# so that later repair buffers find room beside their loads and the router finds tracks. The blockages
# go again afterwards, since the end caps under them would fail the placement check.
set die    [[ord::get_db_block] getDieArea]
set half_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set half_y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
set relief 10.0
set corner_blockages [list \
    [create_blockage -region [list [expr {$half_x - $relief}] [expr {$half_y - $relief}] $half_x \
        [expr {$half_y + $relief}]] -max_density 50] \
    [create_blockage -region [list $half_x [expr {$half_y - $relief}] [expr {$half_x + $relief}] $half_y] \
        -max_density 50]]

grade_hook global_place
global_placement -timing_driven -routability_driven -density 0.65

foreach blockage $corner_blockages {
    odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# supplies of the cells that placement added
global_connect

write_db  $build/global/$design.odb
write_def $build/global/$design.def
