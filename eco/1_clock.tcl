# ==============================================================================
# 1_clock.tcl    Clock gate and leaf changes on release 1.2's chip
# ==============================================================================

source eco/settings.tcl

set before [open_routed_stage [file join $release_dir final.odb] constraints/func.sdc \
    [file join $release_dir final.spef]]

# ------------------------------------------------------------------------------
# Leaf copies for far clock pins
# ------------------------------------------------------------------------------

# Release 1.2 hung each far group of clock pins on a buf_8 below its leaf,
# and those pins became the latest of the chip (4.356 ns at the slow corner
# against a mean of 4.150). Each such buf_8 now takes its input from the net
# that feeds its leaf, so it is a copy of the leaf rather than a stage below.
set flattened 0
foreach inst [[block] getInsts] {
    if {![regexp {^eco_clock_leaf_\d+$} [$inst getName]]} continue
    set input [$inst findITerm A]
    set leaf [[[$input getNet] getFirstOutput] getInst]
    if {![is_clock_buffer $leaf]} continue
    $input disconnect
    $input connect [[$leaf findITerm A] getNet]
    incr flattened
}
puts "release far-pin leaves made copies of their leaf $flattened"

# A pin moved by hand and then timed must be estimated afresh before the
# next inserted buffer, or the estimate is refused (EST-0104).
estimate_parasitics -placement
read_corner_spefs [file join $release_dir final.spef]

# Clock pins, SRAMs included, that see more than 150 ps at the slow corner
# get a copy of their leaf among them.
copy_far_leaves 0.15 eco_leaf_copy

# ------------------------------------------------------------------------------
# Far-side copies
# ------------------------------------------------------------------------------

# A buffer whose registers or lockup latches lie on both sides of an SRAM
# stays across wherever it stands. Its far ones get a copy of it among
# them, fed from its own input net, where that net has room under the
# fanout limit.
source flow/clock_report.tcl
set far_side 0
set far_side_left {}
foreach net [macro_crossing_clock_nets] {
    set inst [[$net getFirstOutput] getInst]
    if {![is_clock_buffer $inst]} continue
    lassign [crossing_point [$net getFirstOutput]] x y
    set far {}
    foreach iterm [input_loads $net] {
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || [[$iterm getMTerm] getName] ni {CLK GATE_N}} continue
        if {[string match sg13g2_slgcp_* [[$load getMaster] getName]]} continue
        lassign [$load getLocation] load_x load_y
        if {[crosses_macro $x $y $load_x $load_y]} { lappend far $iterm }
    }
    if {[llength $far] == 0} continue
    set input_net [[$inst findITerm A] getNet]
    if {[llength [input_loads $input_net]] >= 8} {
        lappend far_side_left [$net getName]
        continue
    }
    lassign [centre_of $far] x y
    insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] -location [list $x $y] \
        -load_pins [lmap iterm $far {pin_of $iterm}] \
        -buffer_name eco_far_side_$far_side -net_name eco_far_side_${far_side}_clock
    set copy [[[[lindex $far 0] getNet] getFirstOutput] getInst]
    set input [$copy findITerm A]
    $input disconnect
    $input connect $input_net
    puts "far-side copy eco_far_side_$far_side of [$inst getName] takes [llength $far] pins"
    incr far_side
}
puts "far-side copies $far_side; left with a full input net: [llength $far_side_left] $far_side_left"

# ------------------------------------------------------------------------------
# Clock gates ahead of their registers
# ------------------------------------------------------------------------------

# Balancing clocks a gate ahead of its registers by the buffers of its own
# tree, and the gate's enable loses that time. On release 1.2 each snapshot
# queue gate reached its four registers through three buf_8, and its enable
# missed setup by 0.106 ns at the slow corner with the kit's Liberty. Where a
# gate's enable has less than the aim and its tree ends on at most a leaf's
# worth of clock pins, the branch from the gate to its first leaf moves
# ahead of the gate, one other buffer of the tree stays below it as the leaf
# of all its pins, and the rest goes. The gate's clock comes later by the
# moved buffers. The gate (sg13g2_slgcp_1, the kit's only size) keeps a leaf
# because it sees 141 to 163 ps at the slow corner when it drives four or
# five pins itself, and copies of it would load the enable twice (trial of
# run 21).
set gate_slack_aim 0.3
set gate_pins_most 8

proc gated_tree {net} {
    set buffers {}
    set sinks {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            lassign [gated_tree [[$inst findITerm X] getNet]] below_buffers below_sinks
            lappend buffers $inst {*}$below_buffers
            lappend sinks {*}$below_sinks
        } else {
            lappend sinks $iterm
        }
    }
    return [list $buffers $sinks]
}

# The gates are listed first, since the loop removes buffers.
set gates [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]}
}]
set moved_gates 0
foreach gate $gates {
    set slack [get_property [pin_of [$gate findITerm GATE]] slack_max]
    if {$slack >= $gate_slack_aim} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    lassign [gated_tree $gated_net] buffers sinks
    if {[llength $buffers] == 0 || [llength $sinks] > $gate_pins_most} {
        puts "clock gate [$gate getName] enable [format %.3f $slack] ns kept, [llength $sinks] pins"
        continue
    }

    # The branch from the gate to its first leaf
    set branch {}
    set net $gated_net
    while 1 {
        set next ""
        foreach iterm [input_loads $net] {
            if {[is_clock_buffer [$iterm getInst]]} { set next [$iterm getInst]; break }
        }
        if {$next eq ""} break
        lappend branch $next
        set net [[$next findITerm X] getNet]
    }
    set leaf ""
    foreach inst $buffers {
        if {$inst ni $branch} { set leaf $inst; break }
    }

    # The leaf takes every pin, below the gate
    set leaf_net $gated_net
    if {$leaf ne ""} {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $gated_net
        set leaf_net [[$leaf findITerm X] getNet]
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    foreach inst $buffers {
        if {$inst in $branch || $inst eq $leaf} continue
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # The branch ahead of the gate
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    set first [[lindex $branch 0] findITerm A]
    $first disconnect
    $first connect $clock_net
    $clock_pin disconnect
    $clock_pin connect [[[lindex $branch end] findITerm X] getNet]
    puts "clock gate [$gate getName] enable [format %.3f $slack] ns: [llength $branch] buffers ahead,\
        [expr {$leaf eq "" ? 0 : 1}] leaf below, [expr {[llength $buffers] - [llength $branch] - ($leaf eq "" ? 0 : 1)}]\
        removed, [llength $sinks] pins"
    incr moved_gates
}
puts "clock gates with their tree moved ahead $moved_gates"

# The moved pins leave the extracted wires of their nets behind.
estimate_parasitics -placement
read_corner_spefs [file join $release_dir final.spef]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
buffer_slew_drivers eco_clock
route_eco_changes $before 1_clock

source flow/report_timing.tcl
report_clock_slacks [file join $flow_dir 1_clock_timing.txt]
set crossings [register_crossing_nets]
puts "clock nets with a register across an SRAM [llength $crossings]: [lmap net $crossings {$net getName}]"

write_db [stage_db 1_clock]
