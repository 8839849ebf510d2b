# ============================================================================
# eco2_finish.tcl : views and extracted timing of ECO 2
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

set eco $::env(ECO2_FINAL)
read_def $eco/$design.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The spares left in the pool keep their protection from repair; the used ones are logic now.
set used 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_flop [$inst getName]]} continue
    set driven 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driven 1
        }
    }
    if {$driven && ![string match *_tie* [$inst getName]]} {
        incr used
    } else {
        $inst setDoNotTouch 1
    }
}
puts "eco2: $used spare gates in use"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $eco/$design.odb
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $eco/$design.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_extracted $eco/$design.spef
report_stage eco2 extracted

foreach scene {SS FF} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1 -fields {fanout capacitance slew} \
        > $eco/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 -fields {fanout capacitance slew} \
        > $eco/hold_$scene.rpt
}
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/electrical.rpt

# ----------------------------------------------------------------------------
# New paths
# ----------------------------------------------------------------------------
# Worst setup at SS and hold at FF through each spare gate in use
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [$inst isDoNotTouch] || [string match *_flop $name]} continue
    set pin [get_pins $name/Y]
    set slacks {}
    foreach {delay scene} {max SS min FF} {
        if {[catch {lindex [find_timing_paths -through $pin -path_delay $delay -scenes $scene] 0} path] || $path eq ""} {
            lappend slacks "   none"
        } else {
            lappend slacks [format %7.1f [get_property $path slack]]
        }
    }
    lappend lines [format "eco2: path %-24s setup SS %s  hold FF %s ps" $name {*}$slacks]
}
foreach line [lsort $lines] {
    puts $line
}
puts "eco2: [check_antennas] antenna violations"
