# ==============================================================================
# power_typical.tcl    Power by group from one activity dump
# ==============================================================================

source scripts/view_libraries.tcl
source scripts/results.tcl
source scripts/read_activity.tcl
source scripts/clock_power.tcl

set window $::env(POWER_WINDOW)
set vcd    $::env(POWER_VCD)

# ------------------------------------------------------------------------------
# Chip at the typical corner
# ------------------------------------------------------------------------------

read_typical_chip $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

set percent [read_activity $window $::env(POWER_SCOPE) $vcd 99.9]
puts [format "FIGURE %s_annotated_pct %.2f" $window $percent]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power

# Each group gives internal, switching, leakage and total power in watts.
proc group_power {} {
    set power [sta::design_power [sta::cmd_scene]]
    set groups [dict create]
    if {[llength $power] != 24} {
        return $groups
    }
    foreach group {total sequential combinational clock macro pad} {
        dict set groups $group [expr {1000.0 * [lindex $power 3]}]
        set power [lrange $power 4 end]
    }
    return $groups
}

set timer [group_power]
result [expr {[dict size $timer] == 6}] "$window: power of 6 groups read"
dict for {group milliwatts} $timer {
    if {$group in {total macro}} {
        puts [format "FIGURE %s_%s_timer_mw %.3f" $window $group $milliwatts]
    }
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The timer weighs the energy of an SRAM clock edge by the duties of the
# enables as if they were independent, which at real-time access rates gives
# a fraction of the true figure. The edges are counted in the dump instead,
# with the state of the enables at each edge, and the clock pins are given no
# activity in the timer.
lassign [dict get $view_corners typ] cells pads sram
set macros [dict create]
foreach macro $view_srams {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
        dict set macros [string map {\\ {}} [get_full_name $cell]] \
            [list $cell $view_kit_dir/sg13g2_sram/lib/${macro}_$sram.lib]
    }
}
result [expr {[dict size $macros] > 0}] "$window: [dict size $macros] SRAMs found"

set arguments {}
dict for {name entry} $macros {
    lappend arguments $name=[lindex $entry 1]
}
if {[catch {exec python3 scripts/sram_clock_power.py $vcd $::env(POWER_SCOPE) {*}$arguments} counted]
    && ![string match "*sram_clock_power: FAIL*" $counted]} {
    set counted "sram_clock_power: FAIL $counted"
}
puts $counted

set sram_mw ""
set clock_lines 0
set clock_pins  0
foreach line [split $counted \n] {
    if {[regexp {^sram (\S+) (\S+) edges (\d+) } $line -> name clock edges]} {
        incr clock_lines
        set pin [get_pins -quiet -of_objects [lindex [dict get $macros $name] 0] -filter "lib_pin_name == $clock"]
        if {[llength $pin] == 1} {
            set_power_activity -pins $pin -density 0 -duty 0
            incr clock_pins
        }
    } elseif {[regexp {^sram_clock_mw ([0-9.]+) } $line -> milliwatts]} {
        set sram_mw $milliwatts
    }
}
result [expr {$sram_mw ne "" && $clock_lines > 0 && $clock_pins == $clock_lines}] \
    "$window: SRAM clock edges counted on $clock_pins pins, [expr {$sram_mw eq "" ? "no figure" : "$sram_mw mW"}]"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set power [group_power]
if {$sram_mw ne "" && [dict size $power] == 6} {
    foreach group {total macro} {
        dict set power $group [expr {[dict get $power $group] + $sram_mw}]
    }
    foreach group {total clock sequential combinational macro pad} {
        puts [format "FIGURE %s_%s_mw %.3f" $window $group [dict get $power $group]]
    }
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# The classes must add up to the timer's clock group, else a cell of the
# network was missed or counted twice.
set network [clock_power_breakdown $window $::env(POWER_CLOCK_PREFIX)]
if {[dict size $power] == 6} {
    set clock_mw [dict get $power clock]
    result [expr {abs($network - $clock_mw) <= 0.001 * max($clock_mw, 1.0)}] \
        [format "%s: clock network classes %.3f mW against the clock group %.3f mW" $window $network $clock_mw]
}

exit [expr {$failures > 0}]
