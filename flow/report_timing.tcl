# ============================================================================
# report_timing.tcl : placed timing at one corner, func mode
# ============================================================================

source flow/setup.tcl

read_db $build/place/$design.odb
read_sdc $::env(FUNC_SDC)

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set stage  [file dirname $build/place/$design.odb]
set report [open $stage/timing_$corner.rpt w]

# ----------------------------------------------------------------------------
# Paths by block
# ----------------------------------------------------------------------------
proc owner {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)[./]} $name -> block] && [string match u_* $block]} {
        if {[regexp {^u_(tag[0-9]|data_b|check_b)} $block]} {
            return macro
        }
        return $block
    }
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    return top
}

# cells on the data path, start and end registers left out
proc depth {path_end} {
    set start [get_full_name [$path_end startpoint]]
    set cells {}
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {$name eq $start} break
        set inst [get_cells -quiet -of_objects $pin]
        if {[llength $inst]} {
            lappend cells [get_full_name $inst]
        }
    }
    expr {max(0, [llength [lsort -unique $cells]] - 1)}
}

proc summary {kind count} {
    set ends [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set lines  {}
    set groups {}
    set counts {}
    set worst  {}
    foreach path_end $ends {
        set from  [owner [$path_end startpoint]]
        set to    [owner [$path_end pin]]
        set slack [$path_end slack]
        lappend lines [format "%9.1f %5d  %-60s %s" [sta::time_sta_ui $slack] [depth $path_end] \
            [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
        set key "$from -> $to"
        dict incr counts $key
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    dict for {key count} $counts {
        dict set groups $key [list $count [dict get $worst $key]]
    }
    list $lines $groups
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
    set kind max
    set check setup
} else {
    set kind min
    set check hold
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]

puts $report "Summary $check, corner $corner, func mode, placement parasitics, ideal clock"
puts $report [format "  WNS %.1f ps   TNS %.1f ps" $worst $total]
puts "timing: $corner $check WNS [format %.1f $worst] ps TNS [format %.1f $total] ps"

lassign [summary $kind 20] lines groups
puts $report "\nWorst 20 $check paths by block (start -> end: paths, worst slack in ps)"
dict for {key value} $groups {
    puts $report [format "  %-28s %3d %9.1f" $key [lindex $value 0] [sta::time_sta_ui [lindex $value 1]]]
}
puts $report "\nWorst 20 $check paths (slack in ps, cells between the registers, start, end)"
foreach line $lines {
    puts $report "  $line"
}
puts $report ""
close $report

report_checks -path_delay $kind -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $stage/timing_${corner}_paths.rpt
