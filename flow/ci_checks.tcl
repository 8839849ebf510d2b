# ============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

source flow/setup.tcl

read_db $build/global/$design.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failed 0

proc verdict {name problems} {
    if {[llength $problems]} {
        puts "check: $name FAIL"
        foreach problem [lrange $problems 0 19] {
            puts "check:   $problem"
        }
        if {[llength $problems] > 20} {
            puts "check:   ... [expr {[llength $problems] - 20}] more"
        }
        incr ::failed
    } else {
        puts "check: $name pass"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The make rule fails on any warning printed between these two lines, which is how a name that matches
# nothing shows.
puts "check: constraints read begin"
read_sdc $::env(FUNC_SDC)
puts "check: constraints read end"

check_setup -verbose > $build/ci/check_setup.rpt
set report [open $build/ci/check_setup.rpt]
set lines [lsearch -all -inline -not [split [read $report] "\n"] {}]
close $report
verdict "constraints complete (check_setup)" $lines

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is placed and fixed, inside the die and out of the neighbour's quarter, apart from the
# others, with its origin on the M4 track step (0.048 um) so that its pins meet the tracks.
set die     [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set track   [expr {round(0.048 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
if {[llength $macros] != 14} {
    lappend problems "[llength $macros] macros, 14 expected"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        lappend problems "$name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "$name lies outside the die"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend problems "$name reaches into the neighbour's quarter"
    }
    lassign [$inst getOrigin] x y
    if {$y % $track != 0} {
        lappend problems "$name is off the M4 tracks (y [expr {$y / double($dbu)}])"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set facing [$other getBBox]
        if {[$box xMin] < [$facing xMax] && [$facing xMin] < [$box xMax] &&
            [$box yMin] < [$facing yMax] && [$facing yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
verdict "macro placement" $problems

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
verdict "supply pins connected" $problems

# Cells are not yet legal after global placement, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
    set problems {}
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build/ci/$net.grid.rpt} message]} {
        lappend problems $message
    }
    verdict "$net grid connected (check_power_grid)" $problems
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Timing-driven global placement leaves its new buffers where it put them, some in the neighbour's
# quarter, so the floorplan check reads the design after legalization.
detailed_placement
check_placement
write_def $build/ci/$design.def

if {$failed} {
    error "check: $failed checks failed"
}
