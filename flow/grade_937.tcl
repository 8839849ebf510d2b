# ============================================================================
# grade_937.tcl : settings of the 937.5 MHz grade
# ============================================================================

set ::grade 937

# ----------------------------------------------------------------------------
# Thresholds in the layout
# ----------------------------------------------------------------------------
# Repairs would otherwise size LVT logic back to RVT twins of the same footprint. RVT logic is barred in
# every stage; flops, clock gates, tie and physical cells keep their RVT masters, and the tree keeps its
# LVT buffers.
set ::rvt_logic {}
foreach cell [get_lib_cells *_ASAP7_75t_R] {
    if {![regexp {^(DFF|SDF|ICG|TIE|TAPCELL|FILLER|DECAP|DHL|DLL|ASYNC)} [get_name $cell]]} {
        lappend ::rvt_logic $cell
    }
}
set_dont_use $::rvt_logic

# Hold cells: repair_hold (corners.tcl) uses the RVT buffers and delay cells alone.
set ::hold_dont_use [get_lib_cells {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}]
set ::hold_use      [get_lib_cells {BUF*_ASAP7_75t_R}]

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Release 1.3 repairs setup to zero slack. The grade repairs every stage to a margin, so that the paths
# below the goal of +53 ps take SLVT or stronger cells where they stand: placement, where the wires are
# estimates, aims higher than the later stages.
set ::place_setup_margin 70
set ::setup_margin       60

# ----------------------------------------------------------------------------
# Ready inputs
# ----------------------------------------------------------------------------
# The forward cone of each ready input, up to the registers, is swapped to the SLVT twins. The cells are
# the master lane's and stay in its fence, which lies under the pins.
set ::ready_inputs {axi_arready axi_awready axi_wready}

proc slvt_twin {master_name} {
    if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    set master [[ord::get_db] findMaster $twin]
    expr {$master eq "NULL" ? "" : $master}
}

proc ready_cones_slvt {} {
    set block [ord::get_db_block]
    set seen {}
    set swapped 0
    set already 0
    set kept {}
    foreach port $::ready_inputs {
        set nets [list [[$block findBTerm $port] getNet]]
        set count 0
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential]} continue
                set name [$inst getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                incr count
                set twin [slvt_twin [$master getName]]
                if {[string match *_ASAP7_75t_SL [$master getName]]} {
                    incr already
                } elseif {$twin eq ""} {
                    lappend kept "$name ([$master getName])"
                } else {
                    # A port buffer is dont_touch against the repairs, and takes its twin all the same.
                    set held [$inst isDoNotTouch]
                    $inst setDoNotTouch 0
                    $inst swapMaster $twin
                    $inst setDoNotTouch $held
                    incr swapped
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
        puts "grade: $port reaches $count cells before its registers"
    }
    puts "grade: [dict size $seen] ready-input cone cells, $swapped swapped to SLVT, $already SLVT already,\
        [llength $kept] without a twin"
    foreach entry [lrange $kept 0 9] {
        puts "grade:   kept $entry"
    }
}

# ----------------------------------------------------------------------------
# Inner corner relief
# ----------------------------------------------------------------------------
# Release 1.7's function synthesizes to about 1,300 more cells than release 1.3's in the same outline, and
# release 1.7's layout needed 15 um half-density bands at the inner corner (flow/progress.tcl); the grade
# takes the same bands.
set ::corner_relief 15.0

proc grade_hook {point} {
    switch -- $point {
        global_place {
            corner_relief_bands $::corner_relief
            ready_cones_slvt
        }
        repaired { ready_cones_slvt }
    }
}
