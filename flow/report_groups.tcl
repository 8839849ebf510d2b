# ============================================================================
# report_groups.tcl : worst setup path of each path group
# ============================================================================

source flow/setup.tcl

set stage $::env(GROUPS_STAGE)
read_db $build/$stage/$design.odb
if {$stage ni {place global}} {
    set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
if {$stage ni {place global}} {
    set_propagated_clock [all_clocks]
}
# The port budgets follow the register nearest the mean clock arrival, so the final stage reads the SDC
# again once its extracted wires are in.
if {$stage eq "final"} {
    read_spef $build/final/$design.spef
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# Groups of the grade's plan: each lane's queue into the comparator, the lanes into its master stage, the
# ready inputs, SRAM read data, the delay line, the store buffers and the fill buffers
set macros [get_cells -quiet {u_data_b*.u_macro u_tag*.u_macro u_check_b*.u_macro}]
set groups [list \
    {"master queue -> comparator master stage"} [get_cells {u_master.u_queue.read_pointer*}] [get_cells {u_compare.master_stage*}] \
    {"checker queue -> comparator leaves"} [get_cells {u_checker.u_queue.read_pointer*}] [get_cells {u_compare.leaf_register*}] \
    {"master lane -> comparator master stage"} [get_cells {u_master.*}] [get_cells {u_compare.master_stage*}] \
    {"checker lane -> comparator"} [get_cells {u_checker.*}] [get_cells {u_compare.*}] \
    {"axi_arready"} [get_ports axi_arready] {} \
    {"axi_awready"} [get_ports axi_awready] {} \
    {"axi_wready"} [get_ports axi_wready] {} \
    {"SRAM read data -> master lane"} $macros [get_cells {u_master.*}] \
    {"SRAM read data -> delay line"} $macros [get_cells {u_delay.*}] \
    {"delay line -> any"} [get_cells {u_delay.*}] {} \
    {"registers -> store buffers"} [concat [all_registers] $macros] [get_cells {u_master.u_store_buffer.* u_checker.u_store_buffer.*}] \
    {"registers -> fill buffers"} [concat [all_registers] $macros] [get_cells {u_master.g_fill* u_checker.g_fill*}] \
    {"any -> any"} {} {} \
]

proc depth {path_end} {
    set start [get_full_name [$path_end startpoint]]
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [get_cells -quiet -of_objects $pin]
        if {[llength $inst]} {
            lappend cells [get_full_name $inst]
        }
    }
    expr {max(0, [llength [lsort -unique $cells]] - 2)}
}

set report [open $build/$stage/groups_SS.rpt w]
puts $report "Worst setup path of each group, func mode at SS, stage $stage,\
    [expr {$stage eq {final} ? {extracted} : {placement}}] parasitics,\
    [expr {$stage in {place global} ? {ideal} : {propagated}}] clock"
puts $report [format "%-40s %9s %5s  %-58s %s" group "slack ps" cells start end]
set missing 0
foreach {name from to} $groups {
    set name [lindex $name 0]
    set args {}
    if {[llength $from]} { lappend args -from $from }
    if {[llength $to]}   { lappend args -to $to }
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        puts $report [format "%-40s %9s" $name "no path"]
        puts "groups: no path in group $name"
        incr missing
        continue
    }
    set path_end [lindex $ends 0]
    foreach candidate $ends {
        if {[$candidate slack] < [$path_end slack]} {
            set path_end $candidate
        }
    }
    set line [format "%-40s %9.1f %5d  %-58s %s" $name [sta::time_sta_ui [$path_end slack]] [depth $path_end] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
    puts $report $line
    puts "groups: $line"
}
close $report
if {$missing} {
    error "groups: $missing groups without a path"
}
