# ============================================================================
# picture.tcl : pictures of a stage from its DEF
# ============================================================================

set design $::env(DESIGN)
set stage  [file normalize $::env(BUILD)/$::env(STAGE)]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $stage/$design.def

# The offscreen window has no size of its own, so every picture names its area.
set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# cells, macros and fences
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -area $area -width 1400 $stage/$design.png

# congestion of the global route
if {[file exists $stage/congestion.rpt]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $stage/congestion.rpt]
    gui::select_marker_category $markers
    save_image -area $area -width 1400 $stage/$design.congestion.png
    return
}

# supply grid
foreach layer {M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $area -width 1400 $stage/$design.grid.png
