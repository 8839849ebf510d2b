# ============================================================================
# finish.tcl : fill, final views and extracted timing
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

read_db $build/eco/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, of each threshold flavour so that every gap takes its neighbours' implant. Decap
# cells dropped in after routing can break spacing to the wires above them.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# every site of every row taken
set sites 0
foreach row [$block getRows] {
    incr sites [$row getSiteCount]
}
set taken 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr taken [expr {[$master getWidth] / $site_width}]
    }
}
puts "final: $taken of $sites row sites taken"
if {$taken != $sites} {
    error "final: [expr {$sites - $taken}] row sites left empty"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and DEF are written ahead of it.
write_db  $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final/$design.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_extracted $build/final/$design.spef
report_stage final extracted

foreach scene {SS FF} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1 -fields {fanout capacitance slew} \
        > $build/final/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 -fields {fanout capacitance slew} \
        > $build/final/hold_$scene.rpt
}
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/electrical.rpt
puts "final: [check_antennas] antenna violations"
