# ============================================================================
# views_clock.tcl : clock latency of the routed block at one corner
# ============================================================================

source flow/setup.tcl

read_db $build/final/$design.odb
read_spef $build/final/$design.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The model was written from these constraints, without the input driver, so the clock port's
# transition is set here for each point of the comparison.
set ::clock_tree_built 1
read_sdc $build/views/work/func_model.sdc
set_propagated_clock [all_clocks]

# The model's clock tree arcs carry no derate, like its clock-to-output arcs, because a top applies its
# own. The block is measured without the constraints' derates to match (run 11 at SS: earliest sink
# 273.7 ps with the 0.95 early derate, 288.1 ps without, and the model's arc 288.1 ps).
unset_timing_derate

set clock [lindex [get_clocks clk] 0]
set edges [lmap time [$clock waveform] {sta::time_sta_ui $time}]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Flop and SRAM clock pins are sinks, clock gates are not, as in the clock report of the tree.
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set macro [$master isBlock]
    set pin [sta::find_pin "[$inst getName]/[expr {$macro ? "clk" : "CLK"}]"]
    if {$pin eq "" || ![get_property $pin is_clock]} {
        puts "clock: FAIL $corner [$inst getName] has no clocked clock pin"
        exit 1
    }
    lappend sinks [list $pin $macro]
}

# ----------------------------------------------------------------------------
# Latency at each clock transition
# ----------------------------------------------------------------------------
# Min is the earliest early arrival and max the latest late one, over every sink. Mean is taken
# midway between early and late at each flop, with the SRAMs left out, as sign-off takes it.
set table [open $build/views/check/clock_block_$corner.txt w]
foreach slew $::env(VIEW_CLOCK_SLEWS) {
    set_input_transition $slew [get_ports clk]
    foreach edge {rise fall} start $edges {
        set early {}
        set late {}
        set middle {}
        foreach sink $sinks {
            lassign $sink pin macro
            set low  [get_property $pin arrival_min_$edge]
            set high [get_property $pin arrival_max_$edge]
            if {![string is double -strict $low] || ![string is double -strict $high] ||
                    [string match -nocase *inf* "$low $high"]} {
                puts "clock: FAIL $corner [get_full_name $pin] has no $edge arrival"
                exit 1
            }
            lappend early [expr {$low - $start}]
            lappend late  [expr {$high - $start}]
            if {!$macro} {
                lappend middle [expr {($low + $high) / 2 - $start}]
            }
        }
        set line [format "%-6s %6g %-4s %9.3f %9.3f %9.3f %6d" $corner $slew $edge \
            [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
            [tcl::mathfunc::max {*}$late] [llength $sinks]]
        puts $table $line
        puts "clock: $line"
    }
}
close $table
