# ============================================================================
# scan_stitch.tcl : chains by zone and location
# ============================================================================

set block [ord::get_db_block]
set chain_count 16

# ----------------------------------------------------------------------------
# Zones
# ----------------------------------------------------------------------------
# Chains never mix the lanes: the master region, the checker region and the shared logic each get
# their own. A spare flop joins the zone of its island's region, the strip's and the corner's shared. Master chains leave on the west edge, checker chains on the south edge, and the shared
# logic takes the ports that are left on both.
set zone_flops {master {} checker {} shared {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set zone shared
    if {[regexp {^(u_master\.|spare_master_)} [$inst getName]]} {
        set zone master
    } elseif {[regexp {^(u_checker\.|spare_checker_)} [$inst getName]]} {
        set zone checker
    }
    dict lappend zone_flops $zone $inst
}
set flop_total 0
dict for {zone flops} $zone_flops {
    incr flop_total [llength $flops]
}
set length [expr {double($flop_total) / $chain_count}]

proc chains_for {count} {
    expr {max(1, min($::chain_count / 2, round($count / $::length)))}
}
set master_chains  [chains_for [llength [dict get $zone_flops master]]]
set checker_chains [chains_for [llength [dict get $zone_flops checker]]]
set west_shared    [expr {$chain_count / 2 - $master_chains}]
set south_shared   [expr {$chain_count / 2 - $checker_chains}]

# Shared flops nearer the west edge than the south edge go to the west ports.
set shared [lsort -integer -index 1 [lmap inst [dict get $zone_flops shared] {
    lassign [$inst getLocation] x y
    list $inst [expr {$x - $y}]
}]]
set shared [lmap pair $shared {lindex $pair 0}]
set west_count [expr {round([llength $shared] * double($west_shared) / ($west_shared + $south_shared))}]

# ----------------------------------------------------------------------------
# Order by clock branch and location
# ----------------------------------------------------------------------------
# A shift path between flops on different clock branches carries the skew between them, gated against
# free above all, and hold repair pays for it in buffers. Each zone's flops are therefore grouped by the
# net at their clock pin, the groups taken in order of their mean distance from the zone's port edge,
# and each group walked in 5 um strips that run along that edge, in alternate directions. The zone is
# then cut into chains of equal length.
proc slices {instances count} {
    set result {}
    set total [llength $instances]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last  [expr {($i + 1) * $total / $count - 1}]
        lappend result [lrange $instances $first $last]
    }
    return $result
}

proc snake {instances across along} {
    set strip [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set keyed [lmap inst $instances {
        set location [$inst getLocation]
        set band [expr {[lindex $location $across] / $strip}]
        set position [lindex $location $along]
        list $inst $band [expr {$band % 2 ? -$position : $position}]
    }]
    lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}
}

proc branch_order {instances edge} {
    # west ports: strips stacked in y and walked along x; south ports: the other way round
    set across [expr {$edge eq "west" ? 1 : 0}]
    set along  [expr {1 - $across}]
    set branches {}
    foreach inst $instances {
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $branches {
        set sum 0
        foreach inst $members {
            incr sum [lindex [$inst getLocation] $across]
        }
        lappend keyed [list $members [expr {$sum / [llength $members]}]]
    }
    set order {}
    foreach pair [lsort -integer -index 1 $keyed] {
        lappend order {*}[snake [lindex $pair 0] $across $along]
    }
    return $order
}

set chains [concat \
    [slices [branch_order [dict get $zone_flops master] west] $master_chains] \
    [slices [branch_order [lrange $shared 0 [expr {$west_count - 1}]] west] $west_shared] \
    [slices [branch_order [lrange $shared $west_count end] south] $south_shared] \
    [slices [branch_order [dict get $zone_flops checker] south] $checker_chains]]

# ----------------------------------------------------------------------------
# Synchronizer
# ----------------------------------------------------------------------------
# A chain must not end on the reset synchronizer's first stage, whose output would then drive a scan
# port. Such a flop changes places with the one before it.
set first_stage {}
set nets [list [[$block findBTerm rst_n] getNet]]
set seen {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend first_stage [$inst getName]
        } elseif {[$inst getName] ni $seen} {
            lappend seen [$inst getName]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
}
set first_stage [lsort -unique $first_stage]
puts "scan: synchronizer first stage $first_stage"

set index 0
foreach chain $chains {
    set last [lindex $chain end]
    if {[$last getName] in $first_stage} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        lset chains $index $chain
    }
    incr index
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $inst]
    }

    # scan_out was tied low in the netlist
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }

    puts [format "scan: chain %2d, %5d flops, from %s to %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

# shift paths between clock branches
set crossings 0
foreach chain $chains {
    set previous ""
    foreach inst $chain {
        set branch [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $branch ne $previous} {
            incr crossings
        }
        set previous $branch
    }
}
puts "scan: $crossings of [expr {$flop_total - [llength $chains]}] shift paths cross clock branches"
