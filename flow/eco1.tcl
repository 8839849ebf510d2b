# ============================================================================
# eco1.tcl : functional ECO 1 on the signed-off database
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco   $::env(ECO_DIR)
set start [clock seconds]

# Locations of the base cells, to count any that move
set base_location [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set base_location $inst [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Registers keep their RTL names with a suffix that synthesis adds after a dollar sign, and instance
# names carry escaped brackets.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set registers $base $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco1: no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc q_bar {name} {
    return [pin_net [register $name] QN]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco1: [$inst getName] drives nothing"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# The one cell of the master pattern whose inputs are exactly these nets
proc gate_of {pattern nets} {
    set found {}
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        if {[lsort [input_nets $inst]] eq [lsort $nets]} {
            lappend found $inst
        }
    }
    if {[llength [lsort -unique $found]] != 1} {
        error "eco1: [llength $found] cells $pattern on [lmap net $nets {$net getName}]"
    }
    return [lindex $found 0]
}

# True when the net reaches a register whose name matches the pattern through logic alone
proc reaches {net pattern} {
    set seen [dict create]
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            if {[[$inst getMaster] isSequential]} {
                if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                    return 1
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet]
                }
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The fill goes before any edit and comes back after routing. The router keeps the base's global
# routes and takes up only the nets that the edits touch.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Every new cell stands at the register or cell that it serves and joins that cell's fence group, so
# that legalization keeps a lane's cells inside the lane's exclusive region.
set added   {}
set touched [dict create]

proc touch {net} {
    dict set ::touched $net 1
}

proc new_cell {master name anchor inputs} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco1: no master $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    set net  [odb::dbNet_create $::block ${name}_y]
    foreach {pin input} $inputs {
        [$inst findITerm $pin] connect $input
        touch $input
    }
    foreach mterm [$lib_master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$anchor getGroup] ne "NULL"} {
        [$anchor getGroup] addInst $inst
    }
    lappend ::added $inst
    return $net
}

# Puts a cell between a register's D pin and its old net: the old net drives the pin named in_pin,
# and the other inputs come from the list.
proc patch_d {register_name master name in_pin inputs} {
    set flop [register $register_name]
    set d    [$flop findITerm D]
    set old  [$d getNet]
    $d disconnect
    touch $old
    set net [new_cell $master $name $flop [concat [list $in_pin $old] $inputs]]
    $d connect $net
    return $net
}

# ----------------------------------------------------------------------------
# Window store hold-off and size test, in each lane
# ----------------------------------------------------------------------------
# A store issues only once the window hold-off has ended. The idle decode of the way-disable sequence
# feeds the issue logic and the sequence's own next state; only the issue branch is gated.
#
# A window store that is not four bytes wide still issues and is freed, but it must leave every
# register that a window store writes as it was. The registers see the ignored issue low on ignore_bar,
# built from the entry registers at the issue pointer and from the issue logic's ready term, the cell
# that the idle decode enters.
foreach lane {u_master u_checker} {
    set reset [expr {$lane eq "u_master" ? "u_reset_sync.rst" : "u_delay.rst_checker"}]
    set run   [q_bar $reset]
    set idle  [output_net [gate_of AND2* [list [q_bar $lane.u_config.state\[0\]] [q_bar $lane.u_config.state\[1\]]]]]
    set settled_gate [gate_of AND3* [lmap bit {0 1 2} {q_bar $lane.u_config.settle_count\[$bit\]}]]
    set settled [output_net $settled_gate]

    set issue_loads {}
    foreach iterm [$idle getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[reaches [output_net [$iterm getInst]] "$lane.u_store_buffer.issued*"]} {
            lappend issue_loads $iterm
        }
    }
    if {[llength $issue_loads] != 1} {
        error "eco1: $lane idle decode reaches the issue logic through [llength $issue_loads] cells"
    }
    set issue_gate [[lindex $issue_loads 0] getInst]
    set idle_settled [new_cell AND2x2_ASAP7_75t_R $lane.eco1_idle_settled $issue_gate \
        [list A $idle B $settled]]
    [lindex $issue_loads 0] connect $idle_settled
    touch $idle

    # entry e holds an ignored window store at the issue pointer
    set pointer {}
    set pointer_bar {}
    foreach bit {0 1 2} {
        set bar [q_bar $lane.u_store_buffer.issue_pointer\[$bit\]]
        lappend pointer_bar $bar
        lappend pointer [new_cell INVx1_ASAP7_75t_R $lane.eco1_pointer_$bit \
            [register $lane.u_store_buffer.issue_pointer\[$bit\]] [list A $bar]]
    }
    set issue [new_cell BUFx4_ASAP7_75t_R $lane.eco1_issue $issue_gate [list A [output_net $issue_gate]]]

    set ignored_entry {}
    set ignore_bar_entry {}
    for {set entry 0} {$entry < 8} {incr entry} {
        set window_flop [register $lane.u_store_buffer.window\[$entry\]]
        set window [new_cell INVx1_ASAP7_75t_R $lane.eco1_window_$entry $window_flop \
            [list A [q_bar $lane.u_store_buffer.window\[$entry\]]]]
        set low_bit [register $lane.u_store_buffer.size\[[expr {2 * $entry}]\]]
        set size_low [new_cell INVx1_ASAP7_75t_R $lane.eco1_size_$entry $low_bit [list A [pin_net $low_bit QN]]]
        set select {}
        foreach bit {0 1 2} {
            lappend select [expr {($entry >> $bit) & 1 ? [lindex $pointer $bit] : [lindex $pointer_bar $bit]}]
        }
        set at_pointer [new_cell AND3x1_ASAP7_75t_R $lane.eco1_at_pointer_$entry $window_flop \
            [list A [lindex $select 0] B [lindex $select 1] C [lindex $select 2]]]
        # size other than 2: size[1] low or size[0] high
        set size_high_bar [q_bar $lane.u_store_buffer.size\[[expr {2 * $entry + 1}]\]]
        lappend ignored_entry [new_cell OA211x2_ASAP7_75t_R $lane.eco1_ignored_$entry $window_flop \
            [list A1 $size_high_bar A2 $size_low B $window C $at_pointer]]
        lappend ignore_bar_entry [new_cell NAND2x1_ASAP7_75t_R $lane.eco1_ignore_bar_$entry \
            [register $lane.u_store_buffer.array_busy\[$entry\]] [list A $issue B [lindex $ignored_entry end]]]
    }
    set anchor [register $lane.u_config.cfg_wr_valid]
    set any_low  [new_cell OR4x1_ASAP7_75t_R $lane.eco1_ignored_low $anchor \
        [list A [lindex $ignored_entry 0] B [lindex $ignored_entry 1] C [lindex $ignored_entry 2] D [lindex $ignored_entry 3]]]
    set any_high [new_cell OR4x1_ASAP7_75t_R $lane.eco1_ignored_high $anchor \
        [list A [lindex $ignored_entry 4] B [lindex $ignored_entry 5] C [lindex $ignored_entry 6] D [lindex $ignored_entry 7]]]
    set ignored [new_cell OA21x2_ASAP7_75t_R $lane.eco1_ignored $anchor [list A1 $any_low A2 $any_high B $run]]

    # one copy for each group of registers, since the issue comes late in the cycle
    set ignore_bar [dict create]
    foreach {group anchor_name} [list data $lane.u_config.cfg_wr_data\[0\] control $lane.u_config.cfg_wr_valid \
                                      held $lane.u_config.pending\[0\]] {
        dict set ignore_bar $group [new_cell NAND2x2_ASAP7_75t_R $lane.eco1_ignore_bar_$group \
            [register $anchor_name] [list A $issue B $ignored]]
    }

    # Registers that an ignored issue leaves at rest. Their old next state already holds the issue's
    # effect, and an issue waits for the way-disable sequence and the hold-off to end, so the sequence
    # is idle, the hold-off count zero and the state code that of idle (zero) whenever it is ignored.
    set cleared [list $lane.u_config.cfg_wr_valid]
    foreach bit {0 1 2 3 4 5} {
        lappend cleared $lane.u_config.cfg_wr_index\[$bit\]
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend cleared $lane.u_config.cfg_wr_data\[$bit\]
    }
    foreach bit {0 1 2} {
        lappend cleared $lane.u_config.settle_count\[$bit\]
    }
    foreach bit {0 1} {
        lappend cleared $lane.u_config.state\[$bit\]
    }
    set index 0
    foreach name $cleared {
        set group [expr {[string match *cfg_wr_data* $name] ? "data" : "control"}]
        patch_d $name AND2x2_ASAP7_75t_R $lane.eco1_clear_$index A [list B [dict get $ignore_bar $group]]
        incr index
    }
    for {set entry 0} {$entry < 8} {incr entry} {
        patch_d $lane.u_store_buffer.array_busy\[$entry\] AND2x2_ASAP7_75t_R $lane.eco1_busy_$entry A \
            [list B [lindex $ignore_bar_entry $entry]]
    }

    # Registers that an ignored issue holds. A store to WAY_DISABLE may only lower way_disable bits at
    # its start, so ORing in the held value undoes it. The others take the held value by a multiplexer.
    foreach bit {0 1 2 3} {
        set name $lane.u_config.way_disable\[$bit\]
        set held [new_cell NOR2x1_ASAP7_75t_R $lane.eco1_way_held_$bit [register $name] \
            [list A [dict get $ignore_bar held] B [q_bar $name]]]
        patch_d $name OR2x2_ASAP7_75t_R $lane.eco1_way_$bit A [list B $held]
    }
    set index 0
    foreach name [concat [lmap bit {0 1 2 3} {string cat $lane.u_config.pending\[$bit\]}] \
                         [lmap bit {0 1 2} {string cat $lane.u_store_buffer.config_entry\[$bit\]}]] {
        set held [new_cell NOR2x1_ASAP7_75t_R $lane.eco1_held_$index [register $name] \
            [list A [dict get $ignore_bar held] B [q_bar $name]]]
        patch_d $name AO21x1_ASAP7_75t_R $lane.eco1_hold_$index A2 [list A1 [dict get $ignore_bar held] B $held]
        incr index
    }
    puts "eco1: $lane idle decode [$idle getName] gated at [$issue_gate getName], settled from [$settled_gate getName]"
}

# ----------------------------------------------------------------------------
# Counter load in u_cfg
# ----------------------------------------------------------------------------
# A counter write loads the write data. The old next state is zero under a write, so the data is ORed
# in under the counter's own select; the counters' clock gates already open on a write.
set anchor [register u_cfg.count\[0\]]
set valid [new_cell INVx1_ASAP7_75t_R u_cfg.eco1_write_valid $anchor [list A [q_bar u_master.u_config.cfg_wr_valid]]]
set index_bar [lmap bit {0 1 2 3 4 5} {q_bar u_master.u_config.cfg_wr_index\[$bit\]}]
set index [lmap bit {0 1} {new_cell INVx1_ASAP7_75t_R u_cfg.eco1_index_$bit $anchor [list A [lindex $index_bar $bit]]}]
set index_2 [new_cell INVx1_ASAP7_75t_R u_cfg.eco1_index_2 $anchor [list A [lindex $index_bar 2]]]
set counter_page [new_cell AND5x1_ASAP7_75t_R u_cfg.eco1_counter_page $anchor \
    [list A $valid B $index_2 C [lindex $index_bar 3] D [lindex $index_bar 4] E [lindex $index_bar 5]]]
set counter_write [new_cell AND2x2_ASAP7_75t_R u_cfg.eco1_counter_write $anchor \
    [list A $counter_page B [q_bar u_reset_sync.rst]]]
set data {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend data [new_cell INVx1_ASAP7_75t_R u_cfg.eco1_data_$bit [register u_cfg.count\[$bit\]] \
        [list A [q_bar u_master.u_config.cfg_wr_data\[$bit\]]]]
}
for {set counter 0} {$counter < 4} {incr counter} {
    set select [list [expr {$counter & 1 ? [lindex $index 0] : [lindex $index_bar 0]}] \
                     [expr {$counter & 2 ? [lindex $index 1] : [lindex $index_bar 1]}]]
    set write [new_cell AND3x1_ASAP7_75t_R u_cfg.eco1_write_$counter [register u_cfg.count\[[expr {16 * $counter}]\]] \
        [list A $counter_write B [lindex $select 0] C [lindex $select 1]]]
    for {set bit 0} {$bit < 16} {incr bit} {
        set flat [expr {16 * $counter + $bit}]
        patch_d u_cfg.count\[$flat\] AO21x1_ASAP7_75t_R u_cfg.eco1_load_$flat B \
            [list A1 $write A2 [lindex $data $bit]]
    }
}
puts "eco1: [llength $added] cells added, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every base cell is locked while the new ones are legalized, and gets its status back after.
set status [dict create]
set new [dict create]
foreach inst $added {
    dict set new $inst 1
}
foreach inst [$block getInsts] {
    if {[dict exists $new $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement

set moved 0
dict for {inst location} $base_location {
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
set outside 0
foreach inst $added {
    set group [$inst getGroup]
    if {$group eq "NULL"} continue
    lassign [$inst getLocation] x y
    set inside 0
    foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set inside 1
        }
    }
    if {!$inside} {
        incr outside
    }
}
puts "eco1: $moved base cells moved, $outside new cells outside their fence"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Only the touched nets lose their wires.
set rerouted 0
dict for {net flag} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $eco/congestion.rpt
global_connect
puts "eco1: $rerouted routed nets lost their wires, [llength $added] new nets"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 10 -verbose 1 \
    -output_drc $eco/drc.rpt
puts "eco1: [expr {[clock seconds] - $start}] s to route"

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------
# As in the base's last stage, with the same fillers.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

write_db  $eco/$design.odb
write_def $eco/$design.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $eco/$design.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_extracted $eco/$design.spef
report_stage eco1 extracted
foreach scene {SS FF} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1 -fields {fanout capacitance slew} \
        > $eco/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 -fields {fanout capacitance slew} \
        > $eco/hold_$scene.rpt
}
report_checks -scenes SS -path_delay max -through [lmap inst $added {$inst getName}] -group_path_count 5 -digits 1 \
    > $eco/setup_new_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/electrical.rpt
puts "eco1: [check_antennas -report_file $eco/antenna.rpt] antenna violations"
puts "eco1: [expr {[clock seconds] - $start}] s in all"
