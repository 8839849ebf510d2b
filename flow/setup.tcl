# ============================================================================
# setup.tcl : kit views and wire values for every stage
# ============================================================================

set design $::env(DESIGN)
set build  $::env(BUILD)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The first library sets the units (ps), so the macros' views, in ns, come last.
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
source $::env(KIT)/setRC.tcl

# The kit's clock wire value (51 ohm/um) fits no layer. The tree is routed on M5 and above, so it is
# estimated with M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The kit gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# As in synthesis, flops without a scan twin, and clock gates other than ICGx1 in RVT, are barred.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
# A layout file (LAYOUT_FILE) holds one key and its values a line. The floorplan, grid and spare scripts
# take each entry that it gives in place of release 1.3's value.
set ::layout {}
if {[info exists ::env(LAYOUT_FILE)] && $::env(LAYOUT_FILE) ne ""} {
    set layout_file [open $::env(LAYOUT_FILE)]
    while {[gets $layout_file line] >= 0} {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line ne ""} {
            dict set ::layout [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $layout_file
}

proc layout_value {key default} {
    if {[dict exists $::layout $key]} {
        return [dict get $::layout $key]
    }
    return $default
}

# A grade other than release 1.3 brings its own settings (GRADE_TCL), which may redefine grade_hook; each
# stage calls it at fixed points, and release 1.3's build reads no such file.
proc grade_hook {point} {}

# Widens the half-density bands that global placement holds on both sides of the inner corner to RELIEF um.
# Configurations with more cells than release 1.3 in its outline call it from grade_hook at global_place.
proc corner_relief_bands {relief} {
    foreach blockage $::corner_blockages {
        odb::dbBlockage_destroy $blockage
    }
    set ::corner_blockages [list \
        [create_blockage -region [list [expr {$::half_x - $relief}] [expr {$::half_y - $relief}] $::half_x \
            [expr {$::half_y + $relief}]] -max_density 50] \
        [create_blockage -region [list $::half_x [expr {$::half_y - $relief}] [expr {$::half_x + $relief}] \
            $::half_y] -max_density 50]]
}
if {[info exists ::env(GRADE_TCL)] && $::env(GRADE_TCL) ne ""} {
    source $::env(GRADE_TCL)
}
