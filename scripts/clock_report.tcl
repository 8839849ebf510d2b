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
read_sdc $::env(FUNC_SDC)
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
# is a zone of its own, the SRAM clock pins are one, and the rest is the corner logic. A spare flop
# joins its island's lane, and the flops of the strip's and the corner's islands join the corner logic.
set zones {master {} checker {} corner {} macros {}}
set unclocked {}
set spares {}
set spare_total 0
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
        if {[regexp {^(u_master\.|spare_master_)} [$inst getName]]} {
            set zone master
        } elseif {[regexp {^(u_checker\.|spare_checker_)} [$inst getName]]} {
            set zone checker
        }
    }
    set spare [regexp {^spare_(master|checker|strip|corner)_\d+_flop$} [$inst getName]]
    incr spare_total $spare

    # a pin off the clock net has no arrival, which the timer gives as an infinite time
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    set arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    if {![get_property $pin is_clock] || [lsearch -nocase -regexp $arrivals {inf}] >= 0} {
        lappend unclocked "[$inst getName]/$pin_name"
        continue
    }
    dict lappend zones $zone $arrivals
    if {$spare} {
        lappend spares [list $inst $zone [lindex $arrivals 1]]
    }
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
# Gated branches
# ----------------------------------------------------------------------------
# Each clock gate against its registers: the gate's distance from their centroid, the farthest buffer
# of its branch from that centroid, and the late arrivals behind gates and on the free tree against the
# mean of all register sinks.
if {[llength $late]} {
    set mean_all [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}
set gated {}
set gate_distances {}
set buffer_distances {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers {}
    set buffers {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                lappend buffers $load
                lappend nets [[$load findITerm Y] getNet]
            } elseif {[[$load getMaster] isSequential]} {
                lappend registers $load
            }
        }
    }
    if {![llength $registers]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        lassign [$register getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend gated [$register getName]
    }
    set center_x [expr {$sum_x / [llength $registers]}]
    set center_y [expr {$sum_y / [llength $registers]}]
    lassign [$inst getLocation] x y
    lappend gate_distances [ord::dbu_to_microns [expr {round(abs($x - $center_x) + abs($y - $center_y))}]]
    set farthest 0
    foreach buffer $buffers {
        lassign [$buffer getLocation] x y
        set farthest [expr {max($farthest, round(abs($x - $center_x) + abs($y - $center_y)))}]
    }
    lappend buffer_distances [ord::dbu_to_microns $farthest]
}
set gated [lsort $gated]
set offsets {gated {} free {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || ![get_property $pin is_clock]} continue
    set arrival [get_property $pin arrival_max_rise]
    set kind [expr {[lsearch -sorted -exact $gated [$inst getName]] >= 0 ? "gated" : "free"}]
    dict lappend offsets $kind [expr {$arrival - $mean_all}]
}
if {[llength $gate_distances]} {
    set gate_distances [lsort -real $gate_distances]
    set buffer_distances [lsort -real $buffer_distances]
    puts [format "clock: %-6s gates %d, gate to its registers' centroid median %.1f max %.1f um, farthest branch buffer median %.1f max %.1f um" \
        $corner [llength $gate_distances] [lindex $gate_distances [expr {[llength $gate_distances] / 2}]] \
        [lindex $gate_distances end] [lindex $buffer_distances [expr {[llength $buffer_distances] / 2}]] \
        [lindex $buffer_distances end]]
}
dict for {kind values} $offsets {
    if {![llength $values]} continue
    set values [lsort -real $values]
    puts [format "clock: %-6s %-5s sinks %5d, late arrival against the mean %+6.1f to %+6.1f ps, mean %+6.1f ps" \
        $corner $kind [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# Every spare flop's clock is traced up through the tree's buffers to the clock port, and no clock
# gate may stand on the way. Their late arrivals are already in the zone figures above.
set spare_count {master 0 checker 0 corner 0}
set spare_late {}
set spare_gated {}
set spare_strays {}
foreach entry $spares {
    lassign $entry inst zone arrival
    dict incr spare_count $zone
    lappend spare_late $arrival

    # the island's fence, none in the corner
    regexp {^spare_([a-z]+)_} [$inst getName] -> region
    set group [$inst getGroup]
    set fence [expr {$group eq "NULL" ? "corner" : [[$group getRegion] getName]}]
    if {$fence ne $region} {
        lappend spare_strays "[$inst getName] in $fence"
    }
    set net [[$inst findITerm CLK] getNet]
    set above ""
    set levels 0
    while {$net ne "NULL" && "clk" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
        if {[incr levels] > 64} {
            set above "a loop of buffers"
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            set above [expr {$driver eq "" ? "no driver on [$net getName]" : "[$driver getName]"}]
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" && $above eq ""} {
        set above "an unconnected buffer input"
    }
    if {$above ne ""} {
        lappend spare_gated "[$inst getName] below $above"
    }
}
if {[llength $spares] == 0} {
    lappend failures "no clocked spare flops, $spare_total in the layout"
} else {
    set spare_late [lsort -real $spare_late]
    puts [format "clock: %-6s spare sinks %d of %d (master %d, checker %d, corner %d), %d on the free tree" \
        $corner [llength $spares] $spare_total [dict get $spare_count master] [dict get $spare_count checker] \
        [dict get $spare_count corner] [expr {[llength $spares] - [llength $spare_gated]}]]
    puts [format "clock: %-6s spare insertion %.1f to %.1f ps, %.1f ps apart" $corner [lindex $spare_late 0] \
        [lindex $spare_late end] [expr {[lindex $spare_late end] - [lindex $spare_late 0]}]]
}
if {[llength $spare_strays]} {
    lappend failures "[llength $spare_strays] spare flops outside their region, first [lindex $spare_strays 0]"
}
if {[llength $spare_gated]} {
    lappend failures "[llength $spare_gated] spare flops off the free tree, first [lindex $spare_gated 0]"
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
