# ==============================================================================
# tree_estimate.tcl    Clock tree spread, slew and power before routing
# ==============================================================================

# Judges a clock tree database with placement parasitics, so a tree change
# can be weighed in minutes. TREE_PART timing reads the flow's slow and
# fast Liberty; TREE_PART power reads the kit's typical Liberty and an
# activity dump of the final netlist, whose register and gate pins keep
# their names through the tree stage.

source flow/settings.tcl
source flow/clock_report.tcl
source scripts/results.tcl

read_db $::env(TREE_DB)

if {$::env(TREE_PART) eq "timing"} {
    read_timing_libraries
    read_sdc constraints/func.sdc
    read_parasitic_settings
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # clk_core registers at the slow corner
    set arrivals [lsort -real [pin_arrivals [clock_sink_pins clk_core] max]]
    set count [llength $arrivals]
    result [expr {$count > 0}] "clk_core registers found: $count"
    if {$count > 0} {
        lassign [spread $arrivals] mean low high
        set median [lindex $arrivals [expr {$count / 2}]]
        set within 0
        foreach arrival $arrivals {
            if {abs($arrival - $median) <= 0.15} { incr within }
        }
        puts [format "FIGURE tree_spread_ns %.3f" [expr {$high - $low}]]
        puts [format "FIGURE tree_p1_p99_ns %.3f" \
            [expr {[lindex $arrivals [expr {$count * 99 / 100}]] - [lindex $arrivals [expr {$count / 100}]]}]]
        puts [format "FIGURE tree_within_median_window_pct %.1f" [expr {100.0 * $within / $count}]]
        puts [format "note  registers %.3f to %.3f ns, mean %.3f, median %.3f" $low $high $mean $median]
    }
    puts "FIGURE tree_macro_crossing_nets [llength [macro_crossing_clock_nets]]"
    foreach {side name} {max setup min hold} {
        sta::redirect_string_begin
        report_worst_slack -$side -digits 3
        set text [sta::redirect_string_end]
        if {[regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
            puts "FIGURE tree_${name}_slack_ns $slack"
        } else {
            result 0 "no worst $name slack in: [string trim $text]"
        }
    }
} else {
    source scripts/view_libraries.tcl
    source scripts/clock_power.tcl
    read_kit_liberty typ
    read_sdc constraints/func.sdc
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Clock pins at the typical corner, against the 150 ps bar
    set worst 0.0
    set over 0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > 0.150} { incr over }
    }
    puts [format "FIGURE tree_clock_pin_slew_ps %.1f" [expr {1000.0 * $worst}]]
    puts "FIGURE tree_clock_pins_over_150ps $over"

    read_vcd -scope $::env(TREE_SCOPE) $::env(TREE_VCD)
    set network [clock_power_breakdown $::env(TREE_WINDOW) $::env(TREE_PREFIX)]
    result [expr {$network > 0.0}] [format "clock network %.3f mW" $network]
    puts [format "FIGURE tree_clock_mw %.3f" $network]
}

exit [expr {$failures > 0}]
