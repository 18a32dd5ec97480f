# ==============================================================================
# clock_spread.tcl    clk_core register clock spread on the views
# ==============================================================================

source scripts/view_libraries.tcl
source scripts/results.tcl

set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set netlist   [file join $views_dir camden.v]
set spef      [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : [file join $views_dir camden_$corner.spef]}]
set sdc       [file join $views_dir camden_func.sdc]

set spread_limit  0.3
set least_count   8000
set list_length   5

# Latest arrival at slow, earliest at fast
if {![dict exists {slow max fast min} $corner]} {
    puts "FAIL  corner '$corner' is neither slow nor fast"
    exit 1
}
set side [dict get {slow max fast min} $corner]

proc finish {} {
    global corner failures
    puts "clock_spread: $corner, $failures failed"
    exit [expr {$failures > 0}]
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set missing [lmap file [list $netlist $spef $sdc] {expr {[file readable $file] ? [continue] : $file}}]
result [expr {[llength $missing] == 0}] "$corner: views readable, [llength $missing] missing[named $missing]"
if {[llength $missing]} finish

read_kit_lefs
read_kit_liberty $corner
read_verilog $netlist
link_design camden

# The timer's warnings reach the log only, so they are caught and counted.
sta::redirect_string_begin
read_spef $spef
read_sdc $sdc
set read_log [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $read_log]
result [expr {[llength $warnings] == 0}] \
    "$corner: SPEF and SDC read with [llength $warnings] warnings[named [lrange $warnings 0 0]]"

set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk_core]
result [expr {[llength $clock] == 1}] "$corner: clock clk_core defined by camden_func.sdc"
if {[llength $clock] != 1} finish

# ------------------------------------------------------------------------------
# Clock net parasitics
# ------------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Each heading gives the count of the names listed under it.
set section ""
set drivers [dict create unannotated {} partial {}]
set expected [dict create]
set unparsed {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
        set section [expr {$partly eq "" ? "unannotated" : "partial"}]
        dict set expected $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend drivers $section $name
    } elseif {$line ne ""} {
        lappend unparsed $line
    }
}
set parsed [expr {[dict size $expected] == 2 && [llength $unparsed] == 0}]
foreach {section count} $expected {
    if {[llength [dict get $drivers $section]] != $count} { set parsed 0 }
}
result $parsed "$corner: annotation report parsed, [llength $unparsed] lines not understood[named $unparsed]"

# A port and the pad pin that drives an output port share their net with the
# bond pad, which joins the pad by abutment, so these nets have no wire.
set pad_nets     0
set other_nets   0
set clock_nets   {}
set unknown      {}
foreach {section names} $drivers {
    foreach name $names {
        if {[llength [get_ports -quiet $name]]} {
            incr pad_nets
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            lappend unknown $name
        } elseif {$section eq "unannotated" && [get_property $pin lib_pin_name] eq "pad" &&
                  [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr pad_nets
        } elseif {[llength [get_property $pin clocks]]} {
            lappend clock_nets $name
        } else {
            incr other_nets
        }
    }
}
result [expr {[llength $unknown] == 0}] "$corner: drivers without parasitics named in the netlist, [llength $unknown] not found[named $unknown]"
result [expr {[llength $clock_nets] == 0}] \
    "$corner: [llength $clock_nets] clock drivers without full parasitics[named $clock_nets], $pad_nets pad and $other_nets other drivers left aside"

# ------------------------------------------------------------------------------
# Register clock arrivals
# ------------------------------------------------------------------------------

# SRAM clock pins hang ahead of the register mean on purpose, so they are
# left out of the spread.
set macro_pins 0
set arrivals   {}
set unread     {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $view_srams} {
        incr macro_pins
        continue
    }
    # The lockup latches close on the rising edge, as the flops capture on
    # it, so every pin is taken at its rising arrival.
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        lappend unread [get_full_name $pin]
        continue
    }
    lappend arrivals [list $arrival [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
}
set count [llength $arrivals]
result [expr {[llength $unread] == 0}] "$corner: arrival read at every register clock pin, [llength $unread] unread[named $unread]"
result [expr {$count >= $least_count}] \
    "$corner: $count clk_core registers, at least $least_count expected, $macro_pins SRAM clock pins left out"
if {$count == 0} finish

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set sorted [lsort -real -index 0 $arrivals]
set total 0.0
foreach entry $sorted { set total [expr {$total + [lindex $entry 0]}] }
set mean     [expr {$total / $count}]
set earliest [lindex $sorted 0 0]
set latest   [lindex $sorted end 0]
set spread   [expr {$latest - $earliest}]

# Nearest-rank percentiles
proc percentile {sorted share} {
    set rank [expr {int(ceil($share * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max(0, min($rank, [llength $sorted] - 1))}] 0]
}

puts [format "note  %-5s %-14s %9d"   $corner registers   $count]
puts [format "note  %-5s %-14s %9.3f" $corner mean_ns     $mean]
puts [format "note  %-5s %-14s %9.3f" $corner earliest_ns $earliest]
puts [format "note  %-5s %-14s %9.3f" $corner latest_ns   $latest]
puts [format "note  %-5s %-14s %9.3f" $corner spread_ns   $spread]
puts [format "note  %-5s %-14s %9.3f" $corner p01_ns      [percentile $sorted 0.01]]
puts [format "note  %-5s %-14s %9.3f" $corner p99_ns      [percentile $sorted 0.99]]

set rank 0
foreach entry [lrange $sorted 0 [expr {$list_length - 1}]] {
    lassign $entry arrival pin net
    puts [format "note  %-5s %-14s %9.3f  %s  %s" $corner "earliest [incr rank]" $arrival $pin $net]
}
set rank 0
foreach entry [lreverse [lrange $sorted end-[expr {$list_length - 1}] end]] {
    lassign $entry arrival pin net
    puts [format "note  %-5s %-14s %9.3f  %s  %s" $corner "latest [incr rank]" $arrival $pin $net]
}

# Worst clock-pin slew, registers and SRAMs apart
set worst [dict create registers {0.0 ""} srams {0.0 ""}]
foreach pin [all_registers -clock_pins] {
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $view_srams ? "srams" : "registers"}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew [get_full_name $pin]] }
}
dict for {kind entry} $worst {
    lassign $entry slew pin
    puts [format "note  %-5s %-19s %9.1f  %s" $corner "slew_ps $kind" [expr {1000.0 * $slew}] $pin]
}

# Only the slow corner is held to the limit.
if {$corner eq "slow"} {
    result [expr {$spread <= $spread_limit}] \
        [format "slow: clk_core spread %.3f ns, limit %.3f ns" $spread $spread_limit]
} else {
    puts [format "note  %s: clk_core spread %.3f ns, not judged" $corner $spread]
}

finish
