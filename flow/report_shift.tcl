# ============================================================================
# report_shift.tcl : scan shift timing and the scan enable tree
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

read_db $build/final/$design.odb
read_spef $build/final/$design.spef
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Mode figures
# ----------------------------------------------------------------------------
report_stage shift extracted

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The enable must settle at every flop and clock gate within the shift period. Its latest and earliest
# arrivals at the SE pins are given with the slack of those pins.
foreach scene {SS FF} kind {max min} {
    set paths [find_timing_paths -scenes $scene -from [get_ports scan_en] -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
        error "shift: no timed path from scan_en at $scene"
    }
    set path [lindex $paths 0]
    puts [format "shift: scan_en %s arrival at %s %.1f ps at %s, slack %.1f ps" \
        [expr {$kind eq "max" ? "latest" : "earliest"}] $scene \
        [sta::time_sta_ui [$path data_arrival_time]] [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
report_checks -scenes SS -from [get_ports scan_en] -path_delay max -digits 1 -fields {fanout slew} \
    > $build/final/shift_scan_en.rpt
foreach scene {SS FF} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1 > $build/final/shift_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 > $build/final/shift_hold_$scene.rpt
}
