# ============================================================================
# equiv_netlist.tcl : placed netlist without scan outputs
# ============================================================================

source flow/setup.tcl

read_db $build/place/$design.odb
set block [ord::get_db_block]

# The RTL ties scan_out low and the chains drive it after stitching, so both sides of the equivalence
# check leave these ports out. The scan enable is held low there.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place/$design.equiv.v
