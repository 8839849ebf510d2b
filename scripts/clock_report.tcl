# ============================================================================
# clock_report.tcl : clock insertion delay and skew by zone
# ============================================================================

source flow/setup.tcl

set database $::env(CLOCK_DB)
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# A routed layout has its extracted parasitics beside it, an earlier one is estimated from placement.
set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
    puts "clock: $database, extracted parasitics $spef"
} else {
    estimate_parasitics -placement
    puts "clock: $database, parasitics estimated from placement"
}

# ----------------------------------------------------------------------------
# Sinks by zone
# ----------------------------------------------------------------------------
# Register clock pins behind the clock gates count as sinks, the gates themselves do not. Each lane
# is a zone of its own, the SRAM clock pins are one, and the rest is the corner logic.
set zones {master {} checker {} corner {} macros {}}
set unclocked {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue

    if {[$master isBlock]} {
        set zone macros
        set pin_name clk
    } else {
        set zone corner
        set pin_name CLK
        if {[string match u_master.* [$inst getName]]} {
            set zone master
        } elseif {[string match u_checker.* [$inst getName]]} {
            set zone checker
        }
    }

    # a pin off the clock net has no arrival, which the timer gives as an infinite time
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    set arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    if {![get_property $pin is_clock] || [lsearch -nocase -regexp $arrivals {inf}] >= 0} {
        lappend unclocked "[$inst getName]/$pin_name"
        continue
    }
    dict lappend zones $zone $arrivals
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Insertion delay is the late arrival at the sink. Skew is the spread of late arrivals within the
# zone, and the OCV column takes the latest late arrival against the earliest early one.
puts [format "clock: %-6s %-8s %6s %8s %8s %8s %8s %8s" corner zone sinks min mean max skew ocv]
set failures {}
set everything {}
dict for {zone arrivals} $zones {
    if {[llength $arrivals] == 0} {
        lappend failures "zone $zone has no clocked sinks"
        continue
    }
    set everything [concat $everything $arrivals]
    set early [lsort -real [lmap pair $arrivals {lindex $pair 0}]]
    set late  [lsort -real [lmap pair $arrivals {lindex $pair 1}]]
    set sum 0.0
    foreach value $late {
        set sum [expr {$sum + $value}]
    }
    puts [format "clock: %-6s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $zone [llength $late] \
        [lindex $late 0] [expr {$sum / [llength $late]}] [lindex $late end] \
        [expr {[lindex $late end] - [lindex $late 0]}] [expr {[lindex $late end] - [lindex $early 0]}]]
}

set early [lsort -real [lmap pair $everything {lindex $pair 0}]]
set late  [lsort -real [lmap pair $everything {lindex $pair 1}]]
if {[llength $late]} {
    puts [format "clock: %-6s %-8s %6d %8.1f %8s %8.1f %8.1f %8.1f" $corner all [llength $late] \
        [lindex $late 0] "" [lindex $late end] \
        [expr {[lindex $late end] - [lindex $late 0]}] [expr {[lindex $late end] - [lindex $early 0]}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Before the tree the clock port's net drives the gates and registers itself, and the figures would
# be those of one huge net.
set untreed 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr untreed
    }
}
if {$untreed} {
    lappend failures "no clock tree: $untreed cells on the clock port's own net"
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks without a clock, first [lindex $unclocked 0]"
}
foreach failure $failures {
    puts "clock: FAIL $corner $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "clock: PASS $corner [llength $late] sinks"
