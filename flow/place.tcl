# ============================================================================
# place.tcl : repair, detailed placement and timing repair
# ============================================================================

source flow/setup.tcl

read_db $build/global/$design.odb
read_sdc $::env(FUNC_SDC)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# scan_en is a constant in both modes and would keep its thousands of loads on one net. -case_ports
# gives it a buffer tree like any other port net.
repair_design -case_ports
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
if {[info exists ::place_setup_margin]} {
    repair_timing -setup -setup_margin $::place_setup_margin
} else {
    repair_timing -setup
}
grade_hook repaired
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area  0.0
set fixed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock] || [$master getName] eq "TAPCELL_ASAP7_75t_R"} {
        set fixed [expr {$fixed + $size}]
    } else {
        incr cells
        set area [expr {$area + $size}]
    }
}
set die [$block getDieArea]
set l_area [expr {0.75 * [$die dx] * [$die dy] / double($dbu) / $dbu}]
puts [format "place: %d cells, %.1f um2, utilization of the L %.1f%% with taps and macros" \
    $cells $area [expr {100.0 * ($area + $fixed) / $l_area}]]

# scan enable tree
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] - 1}]
    set widest [expr {max($widest, $loads)}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
}
puts "place: scan_en tree of $buffers buffers, at most $widest loads a net"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $build/place/$design.odb
write_def $build/place/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place/$design.v
