# ============================================================================
# groute.tcl : first global route, for congestion only
# ============================================================================

source flow/setup.tcl

read_db $build/place/$design.odb
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $build/route/congestion.rpt

# ----------------------------------------------------------------------------
# Corner cut
# ----------------------------------------------------------------------------
# Every signal between the south leg and the rest of the L crosses the line x = W/2, y 0 to H/2, on
# a horizontal layer. A net counts on a layer where one of its guides spans the line, against the
# layer's tracks there less those under supply straps and inside macros. The same count is taken
# across the middle of the check macros, whose obstructions close M2 and M4 over most of the leg.
set die   [$block getDieArea]
set top_y [expr {[$die yMax] / 2}]

proc closed_tracks {layer pitch line_x} {
    set closed 0
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia] && [$shape getTechLayer] eq $layer &&
                    [$shape xMin] < $line_x && [$shape xMax] > $line_x && [$shape yMax] <= $::top_y} {
                    incr closed [expr {int(ceil(double([$shape yMax] - [$shape yMin]) / $pitch)) + 1}]
                }
            }
        }
    }
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $line_x && [$box xMax] > $line_x && [$box yMin] < $::top_y} {
            set level [$layer getRoutingLevel]
            if {$level <= 4} {
                incr closed [expr {int(ceil(double(min([$box yMax], $::top_y) - [$box yMin]) / $pitch))}]
            }
        }
    }
    return $closed
}

proc cut_usage {label line_x} {
    set crossing {}
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $line_x && [$box xMax] > $line_x && [$box yMax] <= $::top_y} {
                dict set crossing [[$guide getLayer] getName] [$net getName] 1
                dict set nets [$net getName] 1
            }
        }
    }
    set free_total 0
    foreach name {M2 M4 M6} {
        set layer [$::tech findLayer $name]
        set count 0
        foreach y [[$::block findTrackGrid $layer] getGridY] {
            if {$y >= 0 && $y < $::top_y} {
                incr count
            }
        }
        set free [expr {$count - [closed_tracks $layer [$layer getPitch] $line_x]}]
        set used [expr {[dict exists $crossing $name] ? [dict size [dict get $crossing $name]] : 0}]
        puts [format "route: %s %s %5d nets on %5d free tracks (%5d in all), %5.1f%%" \
            $label $name $used $free $count [expr {100.0 * $used / max($free, 1)}]]
        incr free_total $free
    }
    puts [format "route: %s %d nets on %d free horizontal tracks, %.1f%%" \
        $label [dict size $nets] $free_total [expr {100.0 * [dict size $nets] / max($free_total, 1)}]]
}

cut_usage "corner cut" [expr {[$die xMax] / 2}]

set check [[$block findInst u_check_b0.u_macro] getBBox]
cut_usage "check macros" [expr {([$check xMin] + [$check xMax]) / 2}]

# The same count just outside each macro face within 24 um of the line, where the macros close M2 and M4.
# A face that abuts another macro is no face.
set line_x [expr {[$die xMax] / 2}]
set reach  [expr {24 * [$tech getDbUnitsPerMicron]}]
set south_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $top_y} {
        lappend south_macros [$inst getBBox]
    }
}
set faces {}
foreach box $south_macros {
    foreach x [list [expr {[$box xMin] - 1}] [expr {[$box xMax] + 1}]] {
        if {abs($x - $line_x) > $reach} continue
        set inside 0
        foreach other $south_macros {
            if {$x > [$other xMin] && $x < [$other xMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            dict set faces $x 1
        }
    }
}
foreach x [lsort -integer [dict keys $faces]] {
    cut_usage [format "face at x %.2f" [expr {double($x) / [$tech getDbUnitsPerMicron]}]] $x
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_guides $build/route/$design.guide
write_db  $build/route/$design.odb
write_def $build/route/$design.def
