# ============================================================================
# pdn.tcl : rails, straps, bump mesh and macro grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M6 runs at twice the M5 pitch, to leave horizontal tracks for the signals that cross x = W/2 into the
# south leg.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 11.956 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 10.9  -pitch 25.0 -offset 4.0

# bump columns: VDD at 25 + 50i, VSS at 50 + 50i, three straps under each 16 um pad (offsets are strap
# centres)
foreach offset {20.0 25.0 30.0} {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The fakeram supply pins are M4 bars across the whole macro. M5 straps of the core grid pass over
# them, so the macro grid only adds the vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Bump pads
# ----------------------------------------------------------------------------
# Each bump pad whose 16 um square lies wholly over the L becomes an M9 pin of its net, so that the grid
# is fed where the bumps are. The pin is drawn as the strap metal under the pad, one box a strap, since
# a pin shape with no metal of its net beneath it is a port that is not drawn.
set pad_layer [$tech findLayer M9]
foreach net_name {VDD VSS} first_x {25.0 50.0} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $pad_layer} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set count 0
    for {set x $first_x} {$x + 8.0 <= $width} {set x [expr {$x + 50.0}]} {
        for {set y 25.0} {$y + 8.0 <= $height} {set y [expr {$y + 50.0}]} {
            if {$x + 8.0 > $half_x && $y + 8.0 > $half_y} continue
            set pad [list [um [expr {$x - 8.0}]] [um [expr {$y - 8.0}]] [um [expr {$x + 8.0}]] [um [expr {$y + 8.0}]]]
            set bterm [odb::dbBTerm_create $net "${net_name}_bump_$count"]
            $bterm setIoType INOUT
            $bterm setSigType [$net getSigType]
            set bpin [odb::dbBPin_create $bterm]
            set boxes 0
            foreach strap $straps {
                set x0 [expr {max([lindex $pad 0], [lindex $strap 0])}]
                set y0 [expr {max([lindex $pad 1], [lindex $strap 1])}]
                set x1 [expr {min([lindex $pad 2], [lindex $strap 2])}]
                set y1 [expr {min([lindex $pad 3], [lindex $strap 3])}]
                if {$x1 > $x0 && $y1 > $y0} {
                    odb::dbBox_create $bpin $pad_layer $x0 $y0 $x1 $y1
                    incr boxes
                }
            }
            if {$boxes == 0} {
                error "floorplan: no $net_name strap under the bump at ($x, $y)"
            }
            $bpin setPlacementStatus FIRM
            incr count
        }
    }
    puts "floorplan: $count $net_name bumps over the L"
}
