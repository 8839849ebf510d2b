# ============================================================================
# eco2_route.tcl : new branches of ECO 2 in a scratch session
# ============================================================================

# Every net but the new ones is special here, with its shapes as special wires, so the router sees
# them as fixed and routes only the branches, on M2 to M5.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO2_SCRATCH)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M5
global_route -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $::env(ECO2_DIR)/route_drc.rpt \
    -verbose 1
write_def $::env(ECO2_ROUTED)
