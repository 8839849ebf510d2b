# ============================================================================
# equiv_netlist.tcl : netlist without scan outputs
# ============================================================================

source flow/setup.tcl

# The placed database by default; EQUIV_DB and EQUIV_NETLIST name another, such as a routed one.
set database [expr {[info exists ::env(EQUIV_DB)] ? $::env(EQUIV_DB) : "$build/place/$design.odb"}]
set netlist  [expr {[info exists ::env(EQUIV_NETLIST)] ? $::env(EQUIV_NETLIST) : "$build/place/$design.equiv.v"}]
read_db $database
set block [ord::get_db_block]

# The RTL ties scan_out low and the chains drive it after stitching, so both sides of the equivalence
# check leave these ports out. The scan enable is held low there.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Fillers have no function and no ports to compare.
set fillers {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell isFiller]} {
            lappend fillers [$cell getName]
        }
    }
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $netlist
