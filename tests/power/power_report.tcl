# ============================================================================
# power_report.tcl : routed power of one testbench run
# ============================================================================

set ::env(CORNER) TT
source flow/setup.tcl

read_def $::env(POWER_DEF)
set spare_cells [get_cells -quiet spare_*]
if {![llength $spare_cells]} {
    puts "FAIL power: no spare cells in $::env(POWER_DEF)"
    exit 1
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
puts "power: $::env(POWER_DEF), parasitics $::env(POWER_SPEF)"

# ----------------------------------------------------------------------------
# Macro adders
# ----------------------------------------------------------------------------
# The data SRAM's view leaves out part of its access power, so the specification's figure for each
# fakeram_256x64 is added to what its view gives. The other SRAMs count as their views give. The adder
# grows with the clock, so it is read from the configuration's limits ([power] macro_mw).
set channel [open $::env(POWER_LIMITS)]
set limits [read $channel]
close $channel
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $limits -> adder_text]} {
    puts "FAIL power: no macro_mw in $::env(POWER_LIMITS)"
    exit 1
}
set adder_mw [dict create {*}[regsub -all {[=,]} $adder_text " "]]
if {![dict exists $adder_mw fakeram_256x64] || ![string is double -strict [dict get $adder_mw fakeram_256x64]]} {
    puts "FAIL power: no figure for fakeram_256x64 in macro_mw of $::env(POWER_LIMITS)"
    exit 1
}
set macro_adder_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $adder_mw $master]} {
        set macro_adder_mw [expr {$macro_adder_mw + [dict get $adder_mw $master]}]
    }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# report_power rows: group, internal, switching, leakage, total in W, then the share.
proc power_row {report group} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
        puts "FAIL power: no $group row in report_power"
        exit 1
    }
    return [lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}]
}

set run    $::env(POWER_RUN)
set folder $::env(POWER_DIR)
read_vcd -scope l1d_tb/dut $folder/$run.window.vcd
with_output_to_variable report {report_power -digits 6}
puts "power: $run\n$report"

lassign [power_row $report Total] internal switching leakage total
set macros [expr {[lindex [power_row $report Macro] 3] + $macro_adder_mw}]
set channel [open $folder/$run.window]
lassign [read $channel] start_ns end_ns
close $channel

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# report_power rows of single instances: internal, switching, leakage, total in W, then the name.
with_output_to_variable spare_report {report_power -instances $spare_cells -digits 6}
set spare_rows 0
set spare_uw 0.0
foreach line [split $spare_report \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)$} $line -> cell_internal cell_switching cell_leakage cell_total name]} {
        set spare_uw [expr {$spare_uw + $cell_leakage * 1e6}]
        incr spare_rows
    }
}
if {$spare_rows != [llength $spare_cells]} {
    puts "FAIL power: report_power gave $spare_rows rows for [llength $spare_cells] spare cells"
    exit 1
}

# Shares of the total leakage, which the SRAMs dominate, and of the standard cells' leakage alone.
set cell_leakage_uw [expr {($leakage - [lindex [power_row $report Macro] 2]) * 1e3}]
set channel [open $folder/$run.spares w]
puts $channel [format "spares %-8s %d cells, leakage %.4f uW, %.4f %% of the total %.3f mW, %.2f %% of the cells' %.2f uW" \
    $run $spare_rows $spare_uw [expr {100.0 * $spare_uw / ($leakage * 1e3)}] $leakage \
    [expr {100.0 * $spare_uw / $cell_leakage_uw}] $cell_leakage_uw]
close $channel

# One row of the table, in mW
set channel [open $folder/$run.power w]
puts $channel [format "%-10s %-13s %9.3f %9.3f %9.3f %9.3f %9.3f" $run "$start_ns-$end_ns" \
    [expr {$total + $macro_adder_mw}] [expr {$internal + $macro_adder_mw}] $switching $leakage $macros]
close $channel
