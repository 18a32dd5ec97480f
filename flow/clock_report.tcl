# ==============================================================================
# clock_report.tcl    Clock insertion, spread and SRAM offset figures
# ==============================================================================

proc clock_sink_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} continue
        lappend pins $pin
    }
    return $pins
}

proc pin_arrivals {pins side} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_${side}_rise]
    }
    return $values
}

proc spread {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set mean [expr {$total / max(1, [llength $values])}]
    set sorted [lsort -real $values]
    return [list $mean [lindex $sorted 0] [lindex $sorted end]]
}

# The cells between a link pad and its link register: buffers, hold delay
# cells, the test mux and the register itself. Shared nets such as test_mode
# are not followed.
# Hold repair puts chains of up to five delay cells behind a receive pad, so
# a delay cell is passed in both directions and does not count against the
# depth. The pattern ends in dlygate because the kit's latches also begin
# with sg13g2_dl.
proc link_port_cells {net upstream} {
    set cells {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net depth]
        if {$upstream} {
            set iterms [list [$net getFirstOutput]]
        } else {
            set iterms [lmap item [$net getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}]
        }
        foreach iterm $iterms {
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]} continue
            if {$inst in $cells} continue
            set register [expr {[$inst findITerm CLK] ne "NULL"}]
            # Scan chains also join the pads to FIFO words, which stay with their clock gates
            if {$register && ([string match */u_fifo/* [$inst getName]] ||
                              ![string match u_core/u_link_?x/* [$inst getName]])} continue
            lappend cells $inst
            set delay [string match sg13g2_dlygate* $master]
            if {$register || (!$delay && $depth >= 4)} continue
            if {!$upstream && !$delay && ![string match sg13g2_buf_* $master]} continue
            set next_depth [expr {$delay ? $depth : $depth + 1}]
            foreach pin [$inst getITerms] {
                set next [$pin getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$next getITerms]] > 4} continue
                if {($upstream && [$pin isInputSignal]) || (!$upstream && [$pin isOutputSignal])} {
                    lappend pending $next $next_depth
                }
            }
        }
    }
    return $cells
}

proc link_port_register_cells {} {
    set registers {}
    foreach {pattern upstream} {rx_data_* 0 rx_valid 0 rx_last 0 tx_credit 0
                                tx_data_* 1 tx_valid 1 tx_last 1 rx_credit 1} {
        foreach inst [[block] getInsts] {
            if {![string match u_pad_$pattern [$inst getName]]} continue
            set pin [$inst findITerm [expr {$upstream ? "c2p" : "p2c"}]]
            if {[$pin getNet] eq "NULL"} continue
            foreach cell [link_port_cells [$pin getNet] $upstream] {
                if {[$cell findITerm CLK] ne "NULL"} { lappend registers $cell }
            }
        }
    }
    return [lsort -unique $registers]
}

proc link_port_registers {} {
    set names [lmap cell [link_port_register_cells] {expr {"[$cell getName]/CLK"}}]
    # The database escapes the brackets of bus bits and the timer does not.
    set link [dict create]
    foreach pin [clock_sink_pins clk_link] {
        dict set link [get_full_name $pin] $pin
    }
    set pins {}
    foreach name [lsort -unique $names] {
        set name [string map {\\ ""} $name]
        if {[dict exists $link $name]} { lappend pins [dict get $link $name] }
    }
    return $pins
}

proc crosses_macro {x0 y0 x1 y1} {
    if {![info exists ::macro_boxes]} {
        set ::macro_boxes {}
        foreach inst [[block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
            return 1
        }
    }
    return 0
}

# The point of a pin that the crossing test takes. An SRAM pin lies inside
# the macro outline, and the macro origin is a corner away from it, so the
# pin's centre is moved just past the nearest macro edge. A standard cell
# keeps its location, as in the tree stage's own crossing tests.
proc crossing_point {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { return [$inst getLocation] }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$inst getBBox]
    set edges [list \
        [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - 1}] $y] \
        [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + 1}] $y] \
        [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - 1}]] \
        [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + 1}]]]
    return [lindex [lsort -stride 2 -index 0 -integer $edges] 1]
}

# Clock nets with a load on the far side of an SRAM from their driver
proc macro_crossing_clock_nets {} {
    set crossing {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [crossing_point $driver] x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [crossing_point $iterm] x1 y1
            if {[crosses_macro $x0 $y0 $x1 $y1]} {
                lappend crossing $net
                break
            }
        }
    }
    return $crossing
}

proc report_clock_tree {file_name} {
    set lines {}
    lappend lines [format "%-10s %-6s %7s %9s %9s %9s %9s" \
        clock corner sinks mean_ns min_ns max_ns spread_ns]
    foreach clock {clk_core clk_link tck} {
        set pins [clock_sink_pins $clock]
        foreach {corner side} {slow max fast min} {
            lassign [spread [pin_arrivals $pins $side]] mean low high
            lappend lines [format "%-10s %-6s %7d %9.3f %9.3f %9.3f %9.3f" \
                $clock $corner [llength $pins] $mean $low $high [expr {$high - $low}]]
        }
    }

    lappend lines "" [format "%-10s %-6s %7s %9s %9s %9s %9s" \
        ports corner sinks mean_ns min_ns max_ns worst_ns]
    # One register behind each of the 19 receive pads and one in front of
    # each of the 19 output pads. Any other count means the trace stopped
    # short of a port register or took a register that is not one, and the
    # figures below would be wrong without showing it.
    set ports [link_port_registers]
    if {[llength $ports] != 38} {
        error "link port registers found [llength $ports] of 38"
    }
    foreach {corner side} {slow max fast min} {
        lassign [spread [pin_arrivals $ports $side]] mean low high
        set worst [expr {max($high - $mean, $mean - $low)}]
        lappend lines [format "%-10s %-6s %7d %9.3f %9.3f %9.3f %9.3f" \
            clk_link $corner [llength $ports] $mean $low $high $worst]
    }

    lappend lines "" [format "%-28s %-6s %9s %9s" sram corner clock_ns early_ns]
    set registers [clock_sink_pins clk_core]
    foreach {corner side} {slow max fast min} {
        set mean [lindex [spread [pin_arrivals $registers $side]] 0]
        foreach inst [lsort [lmap item [[block] getInsts] {
            expr {[[$item getMaster] isBlock] ? [$item getName] : [continue]}
        }]] {
            set arrival [get_property [get_pins $inst/A_CLK] arrival_${side}_rise]
            lappend lines [format "%-28s %-6s %9.3f %9.3f" $inst $corner $arrival \
                [expr {$mean - $arrival}]]
        }
    }

    lappend lines "" "clock nets across an SRAM [llength [macro_crossing_clock_nets]]"

    set channel [open $file_name w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
