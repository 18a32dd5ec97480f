# ==============================================================================
# sram_virus_power.tcl    SRAM power counted against the timer's
# ==============================================================================

source scripts/view_libraries.tcl
source scripts/results.tcl
source scripts/read_activity.tcl

set vcd   $::env(SRAM_VCD)
set scope $::env(SRAM_SCOPE)

# ------------------------------------------------------------------------------
# Chip at the typical corner
# ------------------------------------------------------------------------------

read_typical_chip $::env(SRAM_NETLIST) $::env(SRAM_SPEF) $::env(SRAM_SDC)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_activity virus $scope $vcd 99.9

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

lassign [dict get $view_corners typ] cells pads sram
set macros [dict create]
foreach macro $view_srams {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
        dict set macros [string map {\\ {}} [get_full_name $cell]] \
            [list $cell $macro $view_kit_dir/sg13g2_sram/lib/${macro}_$sram.lib]
    }
}
result [expr {[dict size $macros] > 0}] "virus: [dict size $macros] SRAMs found"

# Total power of each SRAM in mW
proc sram_power {} {
    global macros
    set power [dict create]
    dict for {name entry} $macros {
        set watts [sta::instance_power [lindex $entry 0] [sta::cmd_scene]]
        if {[llength $watts] == 4} {
            dict set power $name [expr {1000.0 * [lindex $watts 3]}]
        }
    }
    return $power
}

report_power
set timer [sram_power]
result [expr {[dict size $timer] == [dict size $macros]}] "virus: timer power of [dict size $timer] SRAMs read"

# ------------------------------------------------------------------------------
# Clock edges by enable state
# ------------------------------------------------------------------------------

set arguments {}
dict for {name entry} $macros {
    lappend arguments $name=[lindex $entry 2]
}
if {[catch {exec python3 scripts/sram_clock_power.py $vcd $scope {*}$arguments} counted]
    && ![string match "*sram_clock_power: FAIL*" $counted]} {
    set counted "sram_clock_power: FAIL $counted"
}
puts $counted

# Every line of the counter is read, and its clock pins then get no activity
# in the timer, which leaves the timer's own clock-edge power as the drop.
set edge_mw [dict create]
set span_ns ""
set unread {}
set clock_lines 0
set clock_pins  0
foreach line [split $counted \n] {
    if {[regexp {^sram (\S+) (\S+) edges (\d+) energy_pj [0-9.]+ power_mw ([0-9.]+)$} $line -> name clock edges milliwatts]
        && [dict exists $macros $name]} {
        incr clock_lines
        set sum [expr {[dict exists $edge_mw $name] ? [dict get $edge_mw $name] : 0.0}]
        dict set edge_mw $name [expr {$sum + $milliwatts}]
        set pin [get_pins -quiet -of_objects [lindex [dict get $macros $name] 0] -filter "lib_pin_name == $clock"]
        if {[llength $pin] == 1} {
            set_power_activity -pins $pin -density 0 -duty 0
            incr clock_pins
        }
    } elseif {[regexp {^sram_clock_mw [0-9.]+ over ([0-9.]+) ns$} $line -> span_ns]} {
    } else {
        lappend unread $line
    }
}
result [expr {[llength $unread] == 0}] "virus: every line of the counter read[named $unread]"
result [expr {$clock_lines > 0 && $clock_pins == $clock_lines && [dict size $edge_mw] == [dict size $macros]}] \
    "virus: edges counted on $clock_pins clock pins of [dict size $edge_mw] SRAMs"
result [expr {$span_ns ne "" && abs($span_ns - $::env(SRAM_WINDOW_NS)) < 0.0005}] \
    "virus: counted over [expr {$span_ns eq "" ? "no span" : "$span_ns ns"}], window $::env(SRAM_WINDOW_NS) ns"

set quiet [sram_power]
result [expr {[dict size $quiet] == [dict size $macros]}] "virus: timer power without clock edges read"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# The sign-off adds one figure to every instance of a macro, so each type
# takes the difference at its busiest instance. The largest difference of the
# type is given beside it, because the timer prices an SRAM that is enabled
# in nearly every cycle almost fully.
puts [format "%-6s %-24s %-32s %10s %10s %10s %10s" sram instance macro counted_mw timer_mw \
    edge_mw difference_mw]
set busiest [dict create]
set largest [dict create]
dict for {name entry} $macros {
    if {![dict exists $edge_mw $name] || ![dict exists $timer $name] || ![dict exists $quiet $name]} {
        continue
    }
    set macro   [lindex $entry 1]
    set counted [dict get $edge_mw $name]
    set edges   [expr {[dict get $timer $name] - [dict get $quiet $name]}]
    puts [format "%-6s %-24s %-32s %10.4f %10.4f %10.4f %10.4f" sram $name $macro $counted \
        [dict get $timer $name] $edges [expr {$counted - $edges}]]
    if {![dict exists $busiest $macro] || $counted > [lindex [dict get $busiest $macro] 1]} {
        dict set busiest $macro [list $name $counted [expr {$counted - $edges}]]
    }
    if {![dict exists $largest $macro] || $counted - $edges > [lindex [dict get $largest $macro] 1]} {
        dict set largest $macro [list $name [expr {$counted - $edges}]]
    }
}
foreach macro $view_srams {
    result [dict exists $busiest $macro] "virus: $macro priced"
    if {[dict exists $busiest $macro]} {
        lassign [dict get $busiest $macro] name counted difference
        lassign [dict get $largest $macro] largest_name largest_mw
        puts [format "macro %s busiest %s counted %.4f mW difference %.4f mW, largest %.4f mW at %s" \
            $macro $name $counted $difference $largest_mw $largest_name]
        puts [format "FIGURE macro_mw.%s %.3f" $macro $difference]
    }
}

exit [expr {$failures > 0}]
