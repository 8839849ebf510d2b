# ============================================================================
# scan_reorder.tcl : chain order by clock leaf after the tree
# ============================================================================

# The chains were stitched by clock branch and location before the tree existed. Once the tree is
# built, each chain keeps its flops and its ends, and its flops are put in order of clock gate and leaf
# net, so that a shift path joins two flops of one leaf wherever it can and carries no skew between
# leaves. Leaves follow each other by distance, and the flops of a leaf are walked nearest first.
set block [ord::get_db_block]

# Flops whose SI the net reaches, directly or through the buffers and inverter pairs that placement
# repair added. Those left without loads by the new order are removed at the end, and the repair after
# the tree buffers the new shift paths again where they need it. A shift path can run through a repaired
# fanout tree, the reset's among them, whose inverters may be the clock-style CKINVDC. Only buffers met on
# the old shift paths may go: the spare islands' inverters and buffers also drive nothing.
set shift_buffers {}
proc chain_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![string match port_buffer* [$inst getName]]} {
            dict set ::shift_buffers [$inst getName] 1
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                set below [chain_next $out]
                lappend found {*}$below
            }
        }
    }
    return $found
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest_walk {instances start} {
    set order {}
    set here $start
    set left $instances
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $left {
            set d [distance $here [$inst getLocation]]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set inst [lindex $left $best]
        lappend order $inst
        set here [$inst getLocation]
        set left [lreplace $left $best $best]
    }
    return $order
}

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

# The clock gate above a flop, or the free tree. Branches of different gates differ by the gates' own
# delays, which the tree does not balance closely, so a chain keeps each gate's flops together.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return clk
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# the reset synchronizer's first stage, which no chain may end on
set first_stage {}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend first_stage $inst
        } else {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}

set crossings_before 0
set crossings_after  0
set reordered 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    # walk the chain from its input net, after the port buffer if there is one
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match port_buffer* [[$iterm getInst] getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set flops [chain_next $net]
    if {[llength $flops] != 1} {
        error "scan: chain $index has no single first flop"
    }
    set head_net $net
    set chain {}
    while {[llength $flops] == 1} {
        set inst [lindex $flops 0]
        if {$inst in $chain} {
            error "scan: chain $index loops at [$inst getName]"
        }
        lappend chain $inst
        set flops [chain_next [[$inst findITerm QN] getNet]]
    }

    # the pin that carries the chain out: the scan_out port, or the input of its port buffer
    set tail [$block findBTerm "scan_out\[$index\]"]
    set driver ""
    foreach iterm [[$tail getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set tail_buffer ""
    if {$driver ne "" && [string match port_buffer* [$driver getName]]} {
        set tail_buffer $driver
        set tail [$driver findITerm A]
    }

    # gates in the order in which the chain first meets them, then within each gate its leaves in order
    # of a nearest walk, and the flops of each leaf nearest first
    set gates {}
    foreach inst $chain {
        dict lappend gates [gate_of $inst] $inst
    }
    set here [[lindex $chain 0] getLocation]
    set order {}
    dict for {gate members} $gates {
        set leaves {}
        foreach inst $members {
            dict lappend leaves [leaf_of $inst] $inst
        }
        set remaining [dict keys $leaves]
        while {[llength $remaining]} {
            set best ""
            set best_distance -1
            foreach leaf $remaining {
                foreach inst [dict get $leaves $leaf] {
                    set d [distance $here [$inst getLocation]]
                    if {$best_distance < 0 || $d < $best_distance} {
                        set best $leaf
                        set best_distance $d
                    }
                }
            }
            set walk [nearest_walk [dict get $leaves $best] $here]
            lappend order {*}$walk
            set here [[lindex $walk end] getLocation]
            set remaining [lsearch -all -inline -not -exact $remaining $best]
        }
    }

    # a chain must not end on the reset synchronizer's first stage
    if {[lindex $order end] in $first_stage && [llength $order] > 1} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # count the shift paths that change leaf
    foreach list [list $chain $order] counter {crossings_before crossings_after} {
        set previous ""
        foreach inst $list {
            set leaf [leaf_of $inst]
            if {$previous ne "" && $leaf ne $previous} {
                incr $counter
            }
            set previous $leaf
        }
    }

    # restitch
    set previous $head_net
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    # the port buffer is held against repair, so the hold is lifted while its input moves
    if {$tail_buffer ne ""} {
        $tail_buffer setDoNotTouch 0
        $tail disconnect
        $tail connect $previous
        $tail_buffer setDoNotTouch 1
    } else {
        $tail disconnect
        $tail connect $previous
    }
    incr reordered [llength $order]
}
# repair buffers of the old shift paths that now drive nothing
set removed 0
set found 1
while {$found} {
    set found 0
    foreach name [dict keys $shift_buffers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
            set in [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            if {$in ne "NULL" && [llength [$in getITerms]] == 0 && [llength [$in getBTerms]] == 0} {
                odb::dbNet_destroy $in
            }
            dict unset shift_buffers $name
            incr removed
            set found 1
        }
    }
}
puts "scan: $removed buffers of the old shift paths removed"

# A walk that stops early would restitch its chain without the flops behind the stop.
set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
}
if {$reordered != $scan_flops} {
    error "scan: the chains hold $reordered of $scan_flops scan flops"
}
puts "scan: $reordered flops reordered by clock leaf, shift paths across leaves $crossings_before -> $crossings_after"
