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
# Bump lattice
# ----------------------------------------------------------------------------
# Pad centres from the bounding box's lower-left corner. Each rail keeps the 50 um pitch, VSS columns
# stand 25 um east of VDD ones, and the offsets centre the lattice on the 194.4 um box, which puts 12
# pads of each rail wholly over the L.
set bump_pitch 50.0
set bump_pad   16.0
set bump_first {VDD {9.7 22.2} VSS {34.7 22.2}}
set half_pad   [expr {$bump_pad / 2.0}]

# pad centres of each rail wholly over the L
set pads {VDD {} VSS {}}
set bump_lattice [layout_value bump_lattice {}]
if {$bump_lattice eq ""} {
    foreach net_name {VDD VSS} {
        lassign [dict get $bump_first $net_name] first_x first_y
        for {set x $first_x} {$x + $half_pad <= $width} {set x [expr {$x + $bump_pitch}]} {
            for {set y $first_y} {$y + $half_pad <= $height} {set y [expr {$y + $bump_pitch}]} {
                if {$x + $half_pad > $half_x && $y + $half_pad > $half_y} continue
                dict lappend pads $net_name [list $x $y]
            }
        }
    }
} else {
    # A layout file gives a lattice of pads at half the pitch along each row, the rails alternating along
    # each row and from row to row, so that pads of one rail stay a pitch apart in x and about 56 um
    # apart between rows.
    lassign $bump_lattice first_x first_y
    set step [expr {$bump_pitch / 2.0}]
    for {set j 0} {$first_y + $j * $bump_pitch + $half_pad <= $height} {incr j} {
        set y [expr {$first_y + $j * $bump_pitch}]
        for {set i 0} {$first_x + $i * $step + $half_pad <= $width} {incr i} {
            set x [expr {$first_x + $i * $step}]
            if {$x + $half_pad > $half_x && $y + $half_pad > $half_y} continue
            dict lappend pads [expr {($i + $j) % 2 ? "VSS" : "VDD"}] [list $x $y]
        }
    }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 keep the logic's tracks: M6 runs at twice the M5 pitch, to leave horizontal tracks for the
# signals that cross x = W/2 into the south leg. M7 at 12.5 um keeps each M6 run within 6.25 um.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.706 -pitch 12.5 -offset 6.0

# M8 and M9 carry no signals. Both are a mesh of the widest straps that the deck allows (2.0 um) at its
# wide-metal spacing (1.0 um). The M9 pitch is 50/9 um, so that the pad columns of both rails, 25 um
# apart, each stand centred on a strap of their own net.
set m9_pitch [expr {$bump_pitch / 9.0}]
set m9_width [expr {$m9_pitch / 2.0 - 1.0}]
set m9_offset [expr {fmod([lindex [dict get $bump_first VDD] 0] - $m9_width / 2.0, $m9_pitch)}]

# With the rails alternating along each pad row, a pattern centred on the pad columns would put half the
# pads on the other rail's strap. A quarter pitch further, every pad stands midway between a VDD and a VSS
# strap and covers three of its own. The offset places the first strap's centre line, not its edge.
if {$bump_lattice ne ""} {
    set m9_offset [expr {fmod([lindex $bump_lattice 0] + $m9_pitch / 4.0, $m9_pitch)}]
}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $m9_offset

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
# The fakeram supply pins are M4 bars across the whole macro, one bar per rail every 0.768 um. Over
# each macro its own M5 straps, at twice the core density, reach every bar within 1.35 um, and its own
# M6 straps, at twice the core density too, bring the macro's current to the core's M7 within 2.7 um
# of where it enters M5. The straps keep 0.4 um inside the bars' ends, so that every crossing gets
# its full via.
set macro_grids {data {fakeram_256x64 fakeram7_256x32} tag {fakeram7_64x28}}

# A check macro is 8.36 um wide, less than the 12.5 um M7 pitch, so one that stands off x = W/2 may have no M7
# strap of one rail over it, and its current then runs through its neighbour's M6. A layout file may give the
# check macros a grid of their own with M7 straps of both rails (width, spacing, pitch and offset).
set check_m7 [layout_value check_m7_straps {}]
if {$check_m7 ne ""} {
    set macro_grids {data {fakeram_256x64} check {fakeram7_256x32} tag {fakeram7_64x28}}
}
foreach {name cells} $macro_grids {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo {0 0 0 0} \
        -grid_over_boundary -starts_with POWER
    add_pdn_stripe -grid $name -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.45
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
}
add_pdn_stripe -grid data -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid tag  -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
if {$check_m7 ne ""} {
    lassign $check_m7 m7_width m7_spacing m7_pitch m7_offset
    add_pdn_stripe -grid check -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
    add_pdn_stripe -grid check -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
    add_pdn_connect -grid check -layers {M7 M8}
}

pdngen

# ----------------------------------------------------------------------------
# Bump pads
# ----------------------------------------------------------------------------
# Each bump pad whose 16 um square lies wholly over the L becomes an M9 pin of its net, so that the grid
# is fed where the bumps are. The pin is drawn as the strap metal of its net under the pad, one box a
# strap, since a pin shape with no metal of its net beneath it is a port that is not drawn.
set pad_layer [$tech findLayer M9]
foreach net_name {VDD VSS} {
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
    foreach centre [dict get $pads $net_name] {
        lassign $centre x y
        set pad [list [um [expr {$x - $half_pad}]] [um [expr {$y - $half_pad}]] \
            [um [expr {$x + $half_pad}]] [um [expr {$y + $half_pad}]]]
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
            if {$x1 - $x0 >= [um 1.0] && $y1 > $y0} {
                odb::dbBox_create $bpin $pad_layer $x0 $y0 $x1 $y1
                incr boxes
            }
        }
        if {$boxes == 0} {
            error "floorplan: no $net_name strap under the bump at ($x, $y)"
        }
        $bpin setPlacementStatus FIRM
        puts [format "floorplan: %s bump %2d at (%5.1f, %5.1f) on %d straps" $net_name $count $x $y $boxes]
        incr count
    }
    puts "floorplan: $count $net_name bumps over the L"
}
