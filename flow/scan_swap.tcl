# ============================================================================
# scan_swap.tcl : every flop to its mux-scan twin
# ============================================================================

source flow/setup.tcl

read_db $build/floorplan/$design.odb
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# The twin has two pins more, which the database refuses in a plain master swap, so each flop is made
# again under its own name, in its own fence. SI takes the flop's own D until the chains are stitched
# after placement, so the swap changes no function and adds no long net ahead of global placement.
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        error "scan: $name ([[$inst getMaster] getName]) has no scan twin"
    }
    set twin  [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
    set group [$inst getGroup]
    set nets  {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets D]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Gates that synthesis added have their test enable tied low. In shift every gate must be open.
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $enable} {
        $pin disconnect
        $pin connect $enable
        incr moved
    }
}

global_connect

puts "scan: [llength $flops] flops swapped to SDFH, $gates clock gates ($moved moved onto scan_en)"

write_db  $build/swap/$design.odb
write_def $build/swap/$design.def
