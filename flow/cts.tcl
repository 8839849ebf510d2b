# ============================================================================
# cts.tcl : clock tree and repair at both corners
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

read_db $build/place/$design.odb
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_stage cts placed

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Placement repair rebuilds some port cones right up to the pin. Each switching port that meets logic
# gets a buffer of its own here, and dont_touch keeps it through the later repairs. scan_en keeps its
# own tree.
set port_buffers {}

# An output whose net also feeds other cells or ports (the delay line, or the fixed bits of axi_arlen
# that share one register) is split off first, with a buffer that drives that port alone, so that no
# port's delay hangs on another load, which a timing model of the block could not express.
proc other_loads {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    set others [expr {[llength [$net getBTerms]] - 1}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr others
        }
    }
    return $others
}

# Gives output BTERM a buffer named NAME on a net of its own, placed at the pin, and returns the buffer.
proc split_port {bterm name} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    # A net named after its port is that port in a netlist, so the port keeps the name.
    if {[$net getName] eq [$bterm getName]} {
        $net rename "port_source_$name"
        set own [odb::dbNet_create $block [$bterm getName]]
    } else {
        set own [odb::dbNet_create $block "port_net_$name"]
    }
    $bterm disconnect
    $bterm connect $own
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "port_buffer_$name"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $own
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set split 0
foreach port [all_outputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[other_loads $bterm] == 0} continue
    set buffer [split_port $bterm "split_$split"]
    lappend port_buffers [$buffer getName]
    incr split
}
global_connect
puts "cts: $split outputs split off a shared net"

foreach port [concat [all_inputs] [all_outputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set first [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [string match BUF* [$first getName]]} continue
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets -of_objects $port] \
        -buffer_name port_buffer -net_name port_net]
    lappend port_buffers [$buffer getName]
}
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
    detailed_placement
}
puts "cts: [llength $port_buffers] ports given a buffer"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops.
# Their clock pins are taken off the net here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# The spare flops stand on a fixed grid apart from the registers around them, and as sinks of the tree
# builder they pulled the lanes' leaf clusters apart (lane skew at FF 15.0 and 18.6 ps against 12.3 and
# 12.8 without spares, and 1,550 hold buffers against 1,024). They are taken off the net here and hung on
# the nearest leaf of the ungated tree in their own region once it is built.
set spare_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\w+_flop$} [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    lappend spare_flops [list $inst [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts: [llength $spare_flops] spare flops taken off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The lane fences take only their own cells, and the tree builder keeps its buffers out of every region,
# so each buffer of a lane's branches stood outside its fence, up to 70 um from its registers (run 11).
# The fences are taken off for the tree and put back after it, with the tree's buffers that stand
# inside one joining it.
set fences {}
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set members [[lindex [$region getGroups] 0] getInsts]
    lappend fences [list [$region getName] [$region getRegionType] $boxes $members]
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Buffers only, so that every leaf keeps the root's polarity and an SRAM can join any of them. The
# BUFx12f class drives a 50 um M5 span at the fast slews that the 60 ps limit on clock pins asks for.
clock_tree_synthesis \
    -root_buf   BUFx24_ASAP7_75t_L \
    -buf_list   {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -no_inverters \
    -max_slew   50 \
    -max_skew   30
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------------
# Few flops stand beside the SRAMs, so the nearest leaf driver can be 50 um off. Each SRAM gets a
# buffer of its own at its clock pin, fed from the net above the nearest leaf, which puts it one
# level down like the flops around it.
proc leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                lappend nets [$out getNet]
                foreach load [[$out getNet] getITerms] {
                    if {[[[$load getInst] getMaster] isSequential]} {
                        lappend leaves $inst
                        break
                    }
                }
            }
        }
    }
    return [lsort -unique $leaves]
}

set leaves {}
dict for {name net_name} $sram_clocks {
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [leaf_buffers [$block findNet $net_name]]
    }
}
dict for {name net_name} $sram_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $net_name] {
        set distance [expr {abs([lindex [$leaf getLocation] 0] - $pin_x) + abs([lindex [$leaf getLocation] 1] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set parent [$iterm getNet]
        }
    }
    $pin connect $parent
    set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list $name/clk] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name ${name}_clock -net_name ${name}_clock]
    puts [format "cts: %-24s from %-28s beside %s" $name [$parent getName] [$best getName]]
}

# fences back, with the tree's buffers inside them
#
# With its buffers beside their registers, every gated branch arrives within 12 ps of the mean of all
# register sinks at FF, so the buffers behind clock gates keep the tree's own cells, and the SLVT twins
# that run 11 needed there are gone.
set joined 0
foreach fence $fences {
    lassign $fence name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![string match clkbuf_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
            }
        }
    }
}
puts "cts: $joined tree buffers joined the fence they stand in"

# spare flops onto the nearest ungated leaf that stands in or clocks registers of their own fence, or of no
# fence in the corner. A leaf here drives at least 8 registers and nothing else: a buffer that also feeds
# clock gates, other buffers or an SRAM sits a level higher and clocks up to 65 ps earlier at FF.
proc serves_group {leaf group} {
    set registers 0
    set own [expr {[$leaf getGroup] eq $group}]
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            return 0
        }
        incr registers
        if {[$inst getGroup] eq $group} {
            set own 1
        }
    }
    expr {$own && $registers >= 8}
}
set free_leaves {}
foreach entry $spare_flops {
    set root [lindex $entry 1]
    if {![dict exists $free_leaves $root]} {
        dict set free_leaves $root [leaf_buffers [$block findNet $root]]
    }
}
set farthest 0
foreach entry $spare_flops {
    lassign $entry inst root
    set group [$inst getGroup]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $free_leaves $root] {
        if {![serves_group $leaf $group]} continue
        set distance [expr {abs([lindex [$leaf getLocation] 0] - $x) + abs([lindex [$leaf getLocation] 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no ungated leaf in the region of [$inst getName]"
    }
    [$inst findITerm CLK] connect [[$best findITerm Y] getNet]
    set farthest [expr {max($farthest, $best_distance)}]
}
puts [format "cts: %d spare flops on the nearest ungated leaf of their region, at most %.1f um away" \
    [llength $spare_flops] [ord::dbu_to_microns $farthest]]
detailed_placement

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------
source flow/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The SDC is read again so that every port delay follows the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts tree

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Slew and load keep a margin, because extracted wires come out heavier than estimated ones. Hold
# keeps 10 ps, and the rest is repaired on extracted wires after routing.
repair_design -case_ports -slew_margin 20 -cap_margin 20

# The scan order above moves each chain's end, and where a repair buffer of the old shift path drove
# scan_out, the port now meets the last flop's net. The repair puts a slew buffer in front of most such
# ports; one that it left on the flop's own net beside other loads is split off here, as the outputs
# were before the tree.
proc driven_by_buffer {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set late 0
foreach port [all_outputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[other_loads $bterm] == 0 || [driven_by_buffer $bterm]} continue
    set buffer [split_port $bterm "late_$late"]
    set_dont_touch [$buffer getName]
    puts "cts: [$bterm getName] split off a shared net after the scan order"
    incr late
}
if {$late} {
    global_connect
}

repair_timing -setup -setup_margin [expr {[info exists ::setup_margin] ? $::setup_margin : 0}]
grade_hook repaired
repair_hold 10
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage cts repaired
report_clock_skew
report_clock_skew -hold
report_cts -out_file $build/cts/tree.rpt

write_db  $build/cts/$design.odb
write_def $build/cts/$design.def
