# ============================================================================
# report_cells.tcl : netlist cells by block, threshold and area
# ============================================================================

source flow/setup.tcl

read_verilog $build/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set blocks {u_master u_checker u_delay u_compare u_cfg}
foreach name [concat $blocks top] {
    set cells($name) 0
    set flops($name) 0
    set area($name)  0.0
}
foreach vt {L R SL} {
    set threshold($vt) 0
}
set macro_count 0
set macro_area  0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    set owner top
    regexp {^([^.]+)\.} [$inst getName] -> owner
    if {$owner ni $blocks} {
        set owner top
    }
    incr cells($owner)
    set area($owner) [expr {$area($owner) + $size}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops($owner)
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        incr threshold($vt)
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set total 0
set total_flops 0
set total_area 0.0
set report [open $build/synth/cells.rpt w]
puts $report [format "%-12s %8s %8s %12s" block cells flops "area (um2)"]
foreach name [concat $blocks top] {
    puts $report [format "%-12s %8d %8d %12.1f" $name $cells($name) $flops($name) $area($name)]
    incr total $cells($name)
    incr total_flops $flops($name)
    set total_area [expr {$total_area + $area($name)}]
}
puts $report [format "%-12s %8d %8d %12.1f" "cells" $total $total_flops $total_area]
puts $report [format "%-12s %8d %8s %12.1f" "macros" $macro_count "" $macro_area]
foreach vt {L R SL} {
    puts $report [format "%-12s %8d %7.1f%%" "${vt}VT" $threshold($vt) [expr {100.0 * $threshold($vt) / $total}]]
}
close $report

# The specification allows SLVT in at most 35% of the cells.
set share [expr {100.0 * $threshold(SL) / $total}]
if {$share > 35.0} {
    error [format "cells: SLVT holds %.1f%% of the cells, over 35%%" $share]
}
