# ============================================================================
# corners.tcl : slow and fast scenes, stage figures
# ============================================================================

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------
# setup.tcl has read the slow views. The fast ones follow, and each scene names its own, so that setup
# is repaired at SS and hold at FF in one session. The SRAMs have a typical view only, in both.
# A session that sets ::single_corner keeps the one corner that setup.tcl read, as sign-off does.
if {![info exists ::single_corner]} {
    foreach lib $::env(LIBS_FF) {
        read_liberty $lib
    }
    define_scene SS -liberty [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]
    define_scene FF -liberty [concat $::env(LIBS_FF) $::env(MACRO_LIBS)]
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------
# One line for each step: worst and total slack over both scenes, pins over their slew or load limit,
# then the cells that the logic holds (taps, fill and macros left out) and their area.
proc report_stage {stage step} {
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    puts [format "%s: %-9s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %8.1f ps  %4d slew or load misses  %6d cells %8.1f um2" \
        $stage $step \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        [regexp -all {VIOLATED} $limits] $cells $area]
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The rules file holds one set, so both scenes read the same SPEF. A short or open left by the router
# would stop extraction with no timing at all, so it is kept going and the routing check counts them.
# The SDC is read again once the wires are read, because its port budgets take the register nearest the
# mean clock arrival, and with estimated clock wires that was another register than sign-off's (run 9:
# 161 ps against 189 ps at FF, which left four port paths 3 ps short of hold at sign-off).
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules -allow_connection_faults
    write_spef $spef
    read_spef  $spef
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The HB delay cells fall under the bar on the kit's weak cells, but hold repair is what they are for:
# one of them takes the place of two or three buffers. They are free for this repair alone.
# A grade may name cells that hold repair must not use (::hold_dont_use) and cells that it alone may use
# (::hold_use), as grade_937.tcl does.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    if {[info exists ::hold_dont_use]} {
        set_dont_use $::hold_dont_use
        unset_dont_use $::hold_use
    }
    repair_timing -hold -hold_margin $margin
    if {[info exists ::hold_dont_use]} {
        set_dont_use $::hold_use
        unset_dont_use $::hold_dont_use
    }
    set_dont_use $delay_cells
}
