# ============================================================================
# final_pictures.tcl : pictures of the routed design
# ============================================================================

set design $::env(DESIGN)
set final  [file normalize $::env(BUILD)/final]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $final/$design.def

# The offscreen window has no size of its own, so every picture names its area.
set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set whole  [list 0 0 $width $height]
set corner [list [expr {$width / 4}] 0 [expr {3 * $width / 4}] [expr {3 * $height / 4}]]

# routed die
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $whole -width 1400 $final/$design.png

# clock nets
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
save_image -area $whole -width 1400 $final/$design.clock.png
gui::set_display_controls "Nets/*" visible true

# global route congestion, whole die and the corner cut at x = W/2
set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $final/congestion.rpt]
gui::select_marker_category $markers
gui::set_display_controls "Layers/*" visible false
save_image -area $whole  -width 1400 $final/$design.congestion.png
save_image -area $corner -width 1400 $final/$design.corner_congestion.png
