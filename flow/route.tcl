# ============================================================================
# route.tcl : global route, repair, detailed route and routed repair
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7; M8 and M9 carry the supply mesh alone. The router is set to use 75% of each
# layer's tracks and may exceed that where tracks are free, but it stops on any gcell edge without one,
# in this route and in every incremental one after it, so detailed routing starts only without overflow.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/route/global_congestion.rpt

estimate_parasitics -global_routing
report_stage route global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The timing repairs can leave new slew misses, so the design repair runs again last.
global_route -start_incremental
repair_design -case_ports -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin [expr {[info exists ::setup_margin] ? $::setup_margin : 0}]
grade_hook repaired
repair_hold 10
repair_design -case_ports -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage route repaired
check_placement
global_connect
write_db $build/route/$design.global.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
puts "route: [check_antennas -report_file $build/route/antenna_global.rpt] antenna violations on global routes"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The marker count levels off within ten rounds, and further rounds only go over the markers that
# stay.
set route_options {-bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 10 -verbose 1}
detailed_route {*}$route_options -output_drc $build/route/drc_first.rpt
write_db $build/route/$design.detailed.odb

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Hold at the fast corner and slew at the slow one come out worse extracted than on global routes.
# They are repaired on the extracted wires, and the router then takes up the changed nets.
read_extracted $build/route/$design.detailed.spef
report_stage route detailed

global_route -start_incremental
repair_design -case_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [expr {[info exists ::setup_margin] ? $::setup_margin : 0}]
grade_hook repaired
# Sign-off's own extraction reads hold up to 6 ps worse than this one (run 7: -1.5 ps on a port path), so
# the margin here is 12 ps.
repair_hold 12

# Scan enable is held at 0 in func, so its tree has no hold check here, but sign-off times it as an input
# in shift. Its hold is repaired with the case analysis lifted. Its setup is left to the shift mode's
# 10 ns period, which sign-off times, because at 800 MHz the tree's own delay would show as a miss.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_hold 12
set_case_analysis 0 [get_ports scan_en]

repair_design -case_ports -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
check_placement
global_connect

detailed_route {*}$route_options -output_drc $build/route/drc.rpt

# ----------------------------------------------------------------------------
# Design repair on the final wires
# ----------------------------------------------------------------------------
# Legalizing the repairs above can move a buffer away from its loads, which leaves slew misses on the
# new wires. These are read from a second extraction and repaired once more, with the router taking up
# only the nets that changed. The scan_en tree is held constant in both modes, so the timer gives its
# nets no slew and no repair sees them. Its case analysis is lifted for this repair and set again after.
read_extracted $build/route/$design.final.spef
report_stage route extracted

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_placement
global_connect
detailed_route {*}$route_options -output_drc $build/route/drc.rpt

read_extracted $build/route/$design.final.spef
report_stage route final
puts "route: [check_antennas -report_file $build/route/antenna.rpt] antenna violations after detailed route"

write_db $build/route/$design.routed.odb
