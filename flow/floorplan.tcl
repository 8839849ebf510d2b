# ============================================================================
# floorplan.tcl : L outline, macros, fences, pins, taps and grid
# ============================================================================

source flow/setup.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline size
# ----------------------------------------------------------------------------
# The outline is sized for 53% starting utilization of the L, which is the W x H box less the
# neighbour's quarter:
#
#   utilization = (cell area after the scan swap + tap area + macro area) / (3/4 W^2)
#   W = H      = sqrt((cells + taps + macros) / (0.53 * 0.75)), rounded up to 2.16 um
#
# Every flop is counted at the area of its SDFH twin (SDFHx1 is 1.35 um wide against 1.08 for DFFHQNx1
# in the cell LEF, a ratio of 1.25). Taps are counted as two end caps and one tap each 50 um on every
# row. 2.16 um is the common step of the rows (0.27 um) and the M4 tracks (0.048 um).
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}
}

set cell_area  0.0
set macro_area 0.0
set flop_area  0.0
set scan_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size vt]} {
        set twin [[ord::get_db] findMaster "SDFHx${size}_ASAP7_75t_$vt"]
        set flop_area [expr {$flop_area + $area}]
        set scan_area [expr {$scan_area + [master_area $twin]}]
        set area [master_area $twin]
    }
    set cell_area [expr {$cell_area + $area}]
}

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area_each [master_area $tap_master]
# The outline was fixed at RTL freeze: 53% starting utilization of the frozen netlist gave W = 194.4 um.
# Later netlists keep it and report the utilization that results. A layout file may give another width.
set width [layout_value width 194.4]
set rows [expr {int($width / 0.27)}]
set taps [expr {$rows * (2 + 0.75 * $width / 50.0)}]
set tap_area [expr {$taps * $tap_area_each}]
set height $width
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]
set scale  [expr {$width / 180.0}]

puts [format "floorplan: cells %.1f um2 (flops %.1f -> %.1f after the swap), taps %.1f, macros %.1f" \
    $cell_area $flop_area $scan_area $tap_area $macro_area]
puts [format "floorplan: W = H = %.2f um, L area %.1f um2, starting utilization %.1f%%" \
    $width [expr {0.75 * $width * $height}] \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / (0.75 * $width * $height)}]]

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------
# The rows stop one row short of the north and south edges. The cells' rails and end poly, and the ends
# of the M5 straps, reach up to 23 nm past the edge of their row, which put them outside the outline of
# run 11.
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site asap7sc7p5t
source $::env(KIT)/openRoad/make_tracks.tcl

# The neighbour's quarter keeps no rows. Rows that reach the middle are made again, west of it only, so
# that no rail of the south leg runs along the quarter's edge.
set notch_x [expr {round($half_x * $dbu)}]
set notch_y [expr {round($half_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $notch_y} continue
    set site   [$row getSite]
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set step   [$row getSpacing]
    set count  [expr {($notch_x - [lindex $origin 0]) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $step
}

# ----------------------------------------------------------------------------
# Neighbour's quarter
# ----------------------------------------------------------------------------
set box_w [expr {round($width * $dbu)}]
set box_h [expr {round($height * $dbu)}]
create_blockage -region [list $half_x $half_y $width $height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $notch_x $notch_y $box_w $box_h
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macros are found by their masters and told apart by their wrappers' names. Every fakeram has its pins
# on its west edge (M4), so the west macro of each pair is mirrored (MY) and the pins of a pair face the
# channel between them.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}
foreach {master count} {fakeram_256x64 8 fakeram7_256x32 2 fakeram7_64x28 4} {
    if {![dict exists $macros $master] || [llength [dict get $macros $master]] != $count} {
        error "floorplan: the netlist needs $count instances of $master"
    }
}

proc macro {master pattern x y orientation} {
    foreach inst [dict get $::macros $master] {
        if {[regexp "^$pattern\\." [$inst getName]]} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "floorplan: no $master in $pattern"
}

set data_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set tag_width  [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x28] getWidth]]
set channel    [layout_value data_channel 10.0]
set pair_gap   [layout_value data_pair_gap 2.0]

# data and check, one row for each bank; the check macros stand just east of x = W/2, so that no macro
# blocks the M4 tracks of the corner cut
set check_x [expr {ceil(($half_x + 2.0) / 0.054) * 0.054}]
set check_x [layout_value check_x [list $check_x $check_x]]
set check_y [layout_value check_y {1.008 46.032}]
set check_orient [layout_value check_orient {MY MY}]
foreach bank {0 1} y [layout_value data_y {1.008 46.032}] {
    set x [layout_value data_x 1.026]
    foreach {west east} {0 1 2 3} {
        macro fakeram_256x64 u_data_b${bank}_w$west $x $y MY
        set x [expr {$x + $data_width + $channel}]
        macro fakeram_256x64 u_data_b${bank}_w$east $x $y R0
        set x [expr {$x + $data_width + $pair_gap}]
    }
    macro fakeram7_256x32 u_check_b$bank [lindex $check_x $bank] [lindex $check_y $bank] [lindex $check_orient $bank]
}

# tags, above the data rows
set x     [layout_value tag_x 1.026]
set tag_y [layout_value tag_y 92.016]
foreach {west east} {0 1 2 3} {
    macro fakeram7_64x28 u_tag$west $x $tag_y MY
    set x [expr {$x + $tag_width + [layout_value tag_channel 6.0]}]
    macro fakeram7_64x28 u_tag$east $x $tag_y R0
    set x [expr {$x + $tag_width + [layout_value tag_pair_gap 4.0]}]
}

# pins face open room
set placed [concat {*}[dict values $macros]]
foreach inst $placed {
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend pin_x [[$iterm getBBox] xMin]
        }
    }
    set east [expr {[tcl::mathfunc::min {*}$pin_x] > ([$box xMin] + [$box xMax]) / 2}]
    set edge [expr {$east ? [$box xMax] : [$box xMin]}]
    set room [expr {$east ? $box_w - $edge : $edge}]
    foreach other $placed {
        set facing [$other getBBox]
        if {$other eq $inst || [$facing yMax] <= [$box yMin] || [$facing yMin] >= [$box yMax]} continue
        set gap [expr {$east ? [$facing xMin] - $edge : $edge - [$facing xMax]}]
        if {$gap >= 0 && $gap < $room} {
            set room $gap
        }
    }
    if {$room < 5.0 * $dbu} {
        error "floorplan: pins of [$inst getName] face [expr {$room / double($dbu)}] um of room"
    }
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# The lanes sit in exclusive regions on the two legs. The AXI input delay stage samples the north pins
# in a strip of its own beside the master region. Delay line, comparator, configuration and reset
# synchronizer fill the corner, which no fence covers.
proc um {value} {
    expr {round($value * $::dbu)}
}

proc fence {name boxes instances} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    puts "floorplan: fence $name holds [llength $instances] cells"
}

proc instances_under {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

# cells that an input port reaches, through buffers
proc port_loads {port} {
    set found {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend found $inst
            }
        }
    }
    return $found
}

set strip_x0 [expr {84.0 * $scale}]
set strip_x1 [expr {90.0 * $scale}]
set lane_y0  [expr {120.0 * $scale}]
set lane_x0  [expr {120.0 * $scale}]

# A layout file gives each fence as a list of boxes.
proc fence_boxes {name default} {
    set boxes {}
    foreach {x0 y0 x1 y1} [layout_value fence_$name [concat {*}$default]] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return $boxes
}

set axi_stage {}
foreach bterm [$block getBTerms] {
    if {[string match axi_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        foreach inst [port_loads [$bterm getName]] {
            if {[string match u_delay.* [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend axi_stage $inst
            }
        }
    }
}

fence master  [fence_boxes master [list [list 0 $lane_y0 $strip_x0 $height]]] [instances_under u_master.]
fence checker [fence_boxes checker [list [list $lane_x0 0 $width $half_y]]] [instances_under u_checker.]
fence strip   [fence_boxes strip [list [list $strip_x0 $lane_y0 $strip_x1 $height]]] [lsort -unique $axi_stage]

# Hard placement blockages where a layout file closes narrow gaps between macros to logic
foreach {x0 y0 x1 y1} [layout_value blockage {}] {
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# A distance of 25 keeps every site within 25 um of a tap in its own row and the rows beside it, under
# the kit's 30 um rule. End caps are taps too, so the short rows in the channels get one at each end.
set macro_halo [layout_value macro_halo 2]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins go in after the grid and keep off the M5 straps, which reach the north and south edges: a pin
# on a strap shorts to it, and one beside it crowds the strap's via stack. Each strap pair is closed to
# pins with 0.25 um to spare on both sides.
set m5 [$tech findLayer M5]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m5 || [$wire getDX] > [$wire getDY]} continue
            lappend straps [list [expr {[$wire xMin] - [um 0.25]}] [expr {[$wire xMax] + [um 0.25]}]]
        }
    }
}
set straps [lsort -unique -integer -index 0 $straps]
set strap_exclusions {}
foreach span $straps {
    set x0 [expr {max(0.0, [lindex $span 0] / double($dbu))}]
    set x1 [expr {min($width, [lindex $span 1] / double($dbu))}]
    foreach edge {top bottom} {
        lappend strap_exclusions -exclude [format "%s:%.3f-%.3f" $edge $x0 $x1]
    }
}
puts "floorplan: [llength $straps] M5 strap spans closed to pins"

# Release 1.1 placed the pins by side (core ports west and south, AXI north, clk, rst_n and fcu_err on the
# notch edge near the inner corner), and its abstract is the integrator's view. Every later layout takes
# each signal pin's layer and shape from that abstract, so that the abstract stays the same file.
set abstract [open $::env(ABSTRACT_LEF)]
set pin_name ""
set pin_shapes {}
while {[gets $abstract line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin_name $name
        set pin_layer ""
    } elseif {$pin_name ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use] && $use ne "SIGNAL"} {
        set pin_name ""
    } elseif {$pin_name ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set pin_layer $layer
    } elseif {$pin_name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        dict lappend pin_shapes $pin_name [list $pin_layer $x0 $y0 $x1 $y1]
    }
}
close $abstract

# A layout of another width takes the abstract's pins on the same sides, in the same order and on the same
# layers, at positions scaled by the ratio of the widths. Each pin then moves to the nearest free track of
# its layer off the M5 straps, at least two tracks past the pin before it along its edge.
set reference_width [layout_value pin_reference_width $width]
if {$reference_width != $width} {
    set ratio [expr {$width / $reference_width}]
    set edges {}
    dict for {name shapes} $pin_shapes {
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        if {$layer eq "M4"} {
            set edge west
            set along [expr {($y0 + $y1) / 2.0}]
        } elseif {$y1 >= $reference_width - 0.5} {
            set edge north
            set along [expr {($x0 + $x1) / 2.0}]
        } elseif {$y0 <= 0.5} {
            set edge south
            set along [expr {($x0 + $x1) / 2.0}]
        } else {
            set edge notch
            set along [expr {($x0 + $x1) / 2.0}]
        }
        dict lappend edges $edge [list $along $name]
    }
    set m4_grid [[$block findTrackGrid [$tech findLayer M4]] getGridY]
    set m5_grid [[$block findTrackGrid [$tech findLayer M5]] getGridX]
    set m5_free {}
    foreach track $m5_grid {
        set free 1
        foreach span $straps {
            if {$track + [um 0.012] > [lindex $span 0] && $track - [um 0.012] < [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend m5_free $track
        }
    }
    # Runs of pins at the closest spacing grow as they are pushed apart, so a second pass from the far end
    # pulls them back inside their edge's span (north x 0 to W/2, the others W/2 to W or H/2 to H).
    set moved {}
    dict for {edge pins} $edges {
        set tracks [expr {$edge eq "west" ? $m4_grid : $m5_free}]
        set limit [um [expr {($edge eq "north" ? $half_x : $width) - 0.1}]]
        set pins [lsort -real -index 0 $pins]
        set next 0
        set chosen {}
        foreach entry $pins {
            lassign $entry along name
            set aim [um [expr {$along * $ratio}]]
            set best ""
            foreach track $tracks {
                if {$track < $next} continue
                if {$best eq "" || abs($track - $aim) < abs($best - $aim)} {
                    set best $track
                } elseif {$track > $aim} {
                    break
                }
            }
            if {$best eq ""} {
                error "floorplan: no free track for $name on the $edge edge"
            }
            set next [expr {$best + [um 0.096]}]
            lappend chosen $best
        }
        set bound $limit
        for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
            set track [lindex $chosen $index]
            if {$track > $bound} {
                set track ""
                foreach candidate $tracks {
                    if {$candidate > $bound} break
                    set track $candidate
                }
                if {$track eq ""} {
                    error "floorplan: no free track for [lindex $pins $index 1] on the $edge edge"
                }
                lset chosen $index $track
            }
            set bound [expr {$track - [um 0.096]}]
        }
        foreach entry $pins best $chosen {
            lassign $entry along name
            lassign [lindex [dict get $pin_shapes $name] 0] layer x0 y0 x1 y1
            set centre [expr {$best / double($dbu)}]
            switch -- $edge {
                west {
                    set half [expr {($y1 - $y0) / 2.0}]
                    set shape [list $layer $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]]
                }
                north {
                    set half [expr {($x1 - $x0) / 2.0}]
                    set shape [list $layer [expr {$centre - $half}] [expr {$height - ($y1 - $y0)}] \
                        [expr {$centre + $half}] $height]
                }
                south {
                    set half [expr {($x1 - $x0) / 2.0}]
                    set shape [list $layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1]
                }
                notch {
                    set half [expr {($x1 - $x0) / 2.0}]
                    set shift [expr {$half_y - $reference_width / 2.0}]
                    set shape [list $layer [expr {$centre - $half}] [expr {$y0 + $shift}] \
                        [expr {$centre + $half}] [expr {$y1 + $shift}]]
                }
            }
            dict set moved $name [list $shape]
        }
        puts [format "floorplan: %d pins on the %s edge scaled by %.4f, from %.3f to %.3f um" [llength $pins] $edge \
            $ratio [expr {[lindex $chosen 0] / double($dbu)}] [expr {[lindex $chosen end] / double($dbu)}]]
    }
    set pin_shapes $moved
}

set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $pin_shapes $name] || [llength [dict get $pin_shapes $name]] != 1} {
        error "floorplan: the abstract gives $name no single pin shape"
    }
    lassign [lindex [dict get $pin_shapes $name] 0] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed_pins
}
if {$placed_pins != [dict size $pin_shapes]} {
    error "floorplan: the abstract has [dict size $pin_shapes] signal pins and the netlist $placed_pins"
}
puts "floorplan: $placed_pins pins placed as in the abstract"

# every port pin off the straps and on its track
set m4 [$tech findLayer M4]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box getTechLayer] eq $m5} {
                set on_track [expr {$centre_x in $m5_tracks}]
                foreach span $straps {
                    if {[$box xMax] > [lindex $span 0] + [um 0.25] && [$box xMin] < [lindex $span 1] - [um 0.25]} {
                        set on_track 0
                    }
                }
            } else {
                set on_track [expr {$centre_y in $m4_tracks}]
            }
            if {!$on_track} {
                lappend misplaced [$bterm getName]
            }
        }
    }
}
if {[llength $misplaced]} {
    error "floorplan: [llength $misplaced] pins off their tracks or on a strap, such as [lindex $misplaced 0]"
}


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set tap_count 0
set tap_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
        incr tap_count
        set tap_total [expr {$tap_total + $tap_area_each}]
    }
}
puts [format "floorplan: %d taps, %.1f um2; utilization with the placed taps %.1f%%" $tap_count $tap_total \
    [expr {100.0 * ($cell_area + $tap_total + $macro_area) / (0.75 * $width * $height)}]]

write_db  $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
