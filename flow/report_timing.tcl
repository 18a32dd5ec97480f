# ==============================================================================
# report_timing.tcl    Setup and hold slack per clock at each corner
# ==============================================================================

proc clock_slack {clock corner side} {
    set paths [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] \
        -group_path_count 1000000 -endpoint_path_count 1]
    set wns none
    set tns 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$wns eq "none" || $slack < $wns} { set wns $slack }
        if {$slack < 0.0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    return [list $wns $tns $failing]
}

proc report_clock_slacks {file_name} {
    set lines {}
    lappend lines [format "%-10s %-6s %-6s %10s %12s %10s" clock corner check wns_ns tns_ns failing]
    foreach clock [lsort [lmap item [all_clocks] {get_property $item full_name}]] {
        foreach {corner side check} {slow max setup fast min hold} {
            lassign [clock_slack $clock $corner $side] wns tns count
            set wns_text [expr {$wns eq "none" ? "none" : [format %.3f $wns]}]
            lappend lines [format "%-10s %-6s %-6s %10s %12.3f %10d" $clock $corner $check $wns_text $tns $count]
        }
    }
    set channel [open $file_name w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
