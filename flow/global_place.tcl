# ============================================================================
# global_place.tcl : global placement and scan stitching
# ============================================================================

source flow/setup.tcl

read_db $build/swap/$design.odb
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.65

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# supplies of the cells that placement added
global_connect

write_db  $build/global/$design.odb
write_def $build/global/$design.def
