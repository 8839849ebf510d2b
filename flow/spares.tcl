# ============================================================================
# spares.tcl : spare-cell islands for metal-only fixes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Island mix
# ----------------------------------------------------------------------------
# Two rows: the flop and the wide gates below, the narrow gates above. Each entry is the cell's name in
# the island, its master and the tie net of its inputs.
set island_rows {
    {
        {tielo   TIELOx1_ASAP7_75t_R  -}
        {flop    SDFHx1_ASAP7_75t_R   lo}
        {aoi22   AOI22x1_ASAP7_75t_R  hi}
        {oai22   OAI22x1_ASAP7_75t_R  hi}
        {xor     XOR2xp5_ASAP7_75t_R  lo}
    }
    {
        {tiehi   TIEHIx1_ASAP7_75t_R  -}
        {inv0    INVx2_ASAP7_75t_R    lo}
        {inv1    INVx2_ASAP7_75t_R    lo}
        {nand0   NAND2x1_ASAP7_75t_R  hi}
        {nand1   NAND2x1_ASAP7_75t_R  hi}
        {nor0    NOR2x1_ASAP7_75t_R   hi}
        {nor1    NOR2x1_ASAP7_75t_R   hi}
        {buf     BUFx4_ASAP7_75t_R    lo}
        {and     AND2x2_ASAP7_75t_R   lo}
        {or      OR2x2_ASAP7_75t_R    lo}
        {ao21    AO21x1_ASAP7_75t_R   lo}
        {oa21    OA21x2_ASAP7_75t_R   lo}
    }
}

set row_widths {}
foreach row $island_rows {
    set width 0
    foreach cell $row {
        incr width [[$db findMaster [lindex $cell 1]] getWidth]
    }
    lappend row_widths $width
}
set island_width  [tcl::mathfunc::max {*}$row_widths]
set row_height    [[lindex [$block getRows] 0] getBBox]
set row_height    [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width    [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Lanes and strip are the fences. The corner is the unfenced logic outside the macro block and the
# neighbour's quarter: a band between the tag row and the master fence, and a column between the check
# macros and the checker fence. Macro channels get no island unless a layout file names them.
proc region_box {name} {
    set region [$::block findRegion $name]
    set box [lindex [$region getBoundaries] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set half_x [expr {[$die xMax] / 2}]
set half_y [expr {[$die yMax] / 2}]
set macro_x1 0
set macro_y1 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_x1 [expr {max($macro_x1, [$box xMax])}]
    set macro_y1 [expr {max($macro_y1, [$box yMax])}]
}

set master_box  [region_box master]
set checker_box [region_box checker]
set strip_box   [region_box strip]
set clip_y0 [expr {max([lindex $master_box 1], [$core yMin])}]
set clip_y1 [expr {min([lindex $master_box 3], [$core yMax])}]
lset master_box 1 $clip_y0
lset master_box 3 $clip_y1
lset strip_box 1 $clip_y0
lset strip_box 3 $clip_y1
lset checker_box 1 [expr {max([lindex $checker_box 1], [$core yMin])}]

set corner_boxes [list \
    [list [$core xMin] $macro_y1 $half_x [lindex $master_box 1]] \
    [list $macro_x1 [$core yMin] [lindex $checker_box 0] $half_y]]
set master_boxes  [list $master_box]
set checker_boxes [list $checker_box]

# A layout file names the corner's boxes, and the macro channels that hold logic, whose islands join the
# corner's. Its fences may have several boxes, each of which gets a grid of its own.
proc um_boxes {values} {
    set boxes {}
    foreach {x0 y0 x1 y1} $values {
        lappend boxes [list [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
                            [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    }
    return $boxes
}

proc region_boxes {name} {
    set boxes {}
    foreach box [[$::block findRegion $name] getBoundaries] {
        lappend boxes [list [$box xMin] [expr {max([$box yMin], [[$::block getCoreArea] yMin])}] \
                            [$box xMax] [expr {min([$box yMax], [[$::block getCoreArea] yMax])}]]
    }
    return $boxes
}

if {[dict exists $::layout spare_corner]} {
    set corner_boxes  [concat [um_boxes [layout_value spare_corner {}]] [um_boxes [layout_value spare_channel {}]]]
    set master_boxes  [region_boxes master]
    set checker_boxes [region_boxes checker]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Each box gets the fewest grid points that keep every spot within 13.5 um of an island's edge, which
# is a pitch of about 20 um.
set reach [expr {13.5 * $dbu}]
proc grid_points {box} {
    lassign $box x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set half_island_x [expr {$::island_width / 2.0}]
    set best ""
    for {set nx 1} {$nx <= 12} {incr nx} {
        set dx [expr {max(0.0, $width / (2.0 * $nx) - $half_island_x)}]
        if {$dx > $::reach} continue
        set dy_left [expr {sqrt($::reach ** 2 - $dx ** 2) + $::row_height}]
        set ny [expr {max(1, int(ceil($height / (2.0 * $dy_left))))}]
        if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
            set best [list $nx $ny]
        }
    }
    lassign $best nx ny
    set points {}
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            lappend points [list [expr {round($x0 + ($i + 0.5) * $width / $nx)}] \
                                 [expr {round($y0 + ($j + 0.5) * $height / $ny)}]]
        }
    }
    return $points
}

# The strip's logic is the AXI input stage, which the placer puts wherever its loads pull it, so its islands
# follow its cells: one for up to 24 um of them, else two.
proc strip_points {box} {
    lassign $box x0 y0 x1 y1
    set ys {}
    foreach inst [[lindex [[$::block findRegion strip] getGroups] 0] getInsts] {
        lappend ys [lindex [$inst getLocation] 1]
    }
    set low  [tcl::mathfunc::min {*}$ys]
    set high [expr {[tcl::mathfunc::max {*}$ys] + $::row_height}]
    set count [expr {($high - $low) > 24 * $::dbu ? 2 : 1}]
    set points {}
    for {set j 0} {$j < $count} {incr j} {
        lappend points [list [expr {($x0 + $x1) / 2}] [expr {round($low + ($j + 0.5) * ($high - $low) / $count)}]]
    }
    return $points
}

# ----------------------------------------------------------------------------
# Legal spots
# ----------------------------------------------------------------------------
# An island takes two neighbouring rows, both wide enough, inside its box and clear of every fixed cell
# (taps, macros and the islands already placed).
set rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

# fixed cells by the row they stand in
set blocked {}
proc block_out {x0 y0 x1 y1} {
    foreach y $::row_ys {
        if {$y < $y1 && $y + $::row_height > $y0} {
            dict lappend ::blocked $y [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc clear {x0 x1 y} {
    if {![dict exists $::blocked $y]} {
        return 1
    }
    foreach span [dict get $::blocked $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# the row segment at y that holds x0 to x1, or nothing
proc segment {x0 x1 y} {
    if {![dict exists $::rows_by_y $y]} {
        return ""
    }
    foreach segment [dict get $::rows_by_y $y] {
        if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
            return $segment
        }
    }
    return ""
}

proc legal_spot {box point} {
    lassign $box bx0 by0 bx1 by1
    lassign $point px py
    set best ""
    set best_cost 0
    set width $::island_width
    set height [expr {2 * $::row_height}]
    foreach y $::row_ys {
        set upper [expr {$y + $::row_height}]
        if {abs($upper - $py) > 8 * $::dbu || $y < $by0 || $y + $height > $by1} continue
        set aim [expr {$px - $width / 2}]
        set aim [expr {$aim - ($aim % $::site_width)}]
        for {set step 0} {$step < 200} {incr step} {
            set found 0
            foreach x [list [expr {$aim + $step * $::site_width}] [expr {$aim - $step * $::site_width}]] {
                set x1 [expr {$x + $width}]
                if {$x < $bx0 || $x1 > $bx1} continue
                set cost [expr {hypot($x + $width / 2 - $px, $upper - $py)}]
                if {$best ne "" && $cost >= $best_cost} continue
                if {[segment $x $x1 $y] eq "" || [segment $x $x1 $upper] eq ""} continue
                if {[clear $x $x1 $y] && [clear $x $x1 $upper]} {
                    set best [list $x $y]
                    set best_cost $cost
                    set found 1
                }
            }
            if {$found} break
        }
    }
    if {$best eq ""} {
        error "spare: no legal spot near [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
# Cells are fixed where they stand, so that later legalization neither splits nor moves an island. Gates
# and tie cells are dont_touch, and so are the tie nets, so that repair neither sizes, removes nor buffers
# them. The flop stays free of dont_touch, since the tree builder refuses such a sink: its clock is the
# root net, its scan enable the port net, and its scan input waits for stitching.
set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

proc island {region index group spot} {
    lassign $spot x y
    set prefix [format "spare_%s_%02d" $region $index]
    set nets [dict create lo [odb::dbNet_create $::block ${prefix}_lo] hi [odb::dbNet_create $::block ${prefix}_hi]]
    set row_y $y
    set cells 0
    foreach row $::island_rows {
        set orient [lindex [segment $x [expr {$x + $::island_width}] $row_y] 2]
        set cell_x $x
        foreach cell $row {
            lassign $cell name master_name tie
            set master [$::db findMaster $master_name]
            set inst [odb::dbInst_create $::block $master ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            if {$group ne ""} {
                $group addInst $inst
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    if {$name eq "tielo"} {
                        $iterm connect [dict get $nets lo]
                    } elseif {$name eq "tiehi"} {
                        $iterm connect [dict get $nets hi]
                    }
                } elseif {[$iterm isInputSignal]} {
                    switch -- $pin {
                        CLK     {$iterm connect $::clock_net}
                        SE      {$iterm connect $::enable_net}
                        SI      {}
                        default {$iterm connect [dict get $nets $tie]}
                    }
                }
            }
            if {$name ne "flop"} {
                $inst setDoNotTouch 1
            }
            set cell_x [expr {$cell_x + [$master getWidth]}]
            incr cells
        }
        set row_y [expr {$row_y + $::row_height}]
    }
    dict for {kind net} $nets {
        $net setDoNotTouch 1
    }
    block_out $x $y [expr {$x + $::island_width}] [expr {$y + 2 * $::row_height}]
    return $cells
}

set plan [list \
    master  [[lindex [[$block findRegion master]  getGroups] 0] getName] $master_boxes  grid \
    checker [[lindex [[$block findRegion checker] getGroups] 0] getName] $checker_boxes grid \
    strip   [[lindex [[$block findRegion strip]   getGroups] 0] getName] [list $strip_box]   strip \
    corner  ""                                                           $corner_boxes      grid]

set spare_total 0
set island_total 0
foreach {region group_name boxes kind} $plan {
    set group [expr {$group_name eq "" ? "" : [$block findGroup $group_name]}]
    set index 0
    foreach box $boxes {
        set points [expr {$kind eq "strip" ? [strip_points $box] : [grid_points $box]}]
        foreach point $points {
            set spot [legal_spot $box $point]
            incr spare_total [island $region $index $group $spot]
            incr index
        }
    }
    incr island_total $index
    puts [format "spare: %-8s %2d islands" $region $index]
}
global_connect
puts "spare: $island_total islands, $spare_total cells"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# For each region, the farthest logic cell from the nearest island of its own region, cell centre to
# island edge, at the placed positions.
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\w+)_(\d+)_} [$inst getName] -> region index]} continue
    set box [$inst getBBox]
    set key $region/$index
    if {[dict exists $islands $key]} {
        lassign [dict get $islands $key] x0 y0 x1 y1
        dict set islands $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set islands $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

foreach {region group_name boxes kind} $plan {
    set worst 0.0
    set worst_name ""
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]] ||
            [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set group [$inst getGroup]
        if {$group_name ne ""} {
            if {$group eq "NULL" || [$group getName] ne $group_name} continue
        } elseif {$group ne "NULL" || ![inside $cx $cy $boxes]} {
            continue
        }
        incr count
        set nearest ""
        dict for {key island_box} $islands {
            if {![string match $region/* $key]} continue
            lassign $island_box x0 y0 x1 y1
            set dx [expr {max($x0 - $cx, 0, $cx - $x1)}]
            set dy [expr {max($y0 - $cy, 0, $cy - $y1)}]
            set d [expr {hypot($dx, $dy)}]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
    }
    puts [format "spare: %-8s %6d logic cells, farthest %.1f um from an island (%s)" $region $count \
        [expr {$worst / $dbu}] $worst_name]
}
