# ==============================================================================
# 10_cts.tcl    Clock trees and timing repair against them
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 9_repair_timing]
read_timing_libraries
read_sdc constraints/func.sdc
read_parasitic_settings
source flow/clock_report.tcl

set_routing_layers -signal [join $signal_layers -]
set_dont_use [get_lib_cells $repair_dont_use]

# ------------------------------------------------------------------------------
# Link port registers beside their pads
# ------------------------------------------------------------------------------

# An output leaves 3.4 ns of the link period for the tree, the register, the
# test mux and the wire to the pad. Each output register and the gates behind
# it, and each input register behind its pad, are moved to the pad, so the
# long wire falls on the register's side inside the link domain.
set core [[block] getCoreArea]
set edge_margin [dbu 2.0]

proc pad_point {iterm} {
    global core edge_margin
    set box [$iterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $edge_margin), [$core xMax] - $edge_margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $edge_margin), [$core yMax] - $edge_margin)}]
    return [list $x $y]
}

set moved 0
set port_registers {}
foreach inst [[block] getInsts] {
    if {![regexp {^u_pad_(rx_data_[0-9]+|rx_valid|rx_last|tx_credit|tx_data_[0-9]+|tx_valid|tx_last|rx_credit)$} \
            [$inst getName] -> port]} continue
    set upstream [expr {[string match tx_* $port] && $port ne "tx_credit" || $port eq "rx_credit"}]
    set iterm [$inst findITerm [expr {$upstream ? "c2p" : "p2c"}]]
    lassign [pad_point $iterm] x y
    foreach cell [link_port_cells [$iterm getNet] $upstream] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr moved
        if {[$cell findITerm CLK] ne "NULL"} { lappend port_registers $cell }
    }
}

# An output register with an enable holds its value through a mux on its own
# Q. Left where global placement put it, that mux hung up to 700 um of wire
# on Q (tx_data[0], 0.45 ns over at the slow corner), so it goes along.
foreach register $port_registers {
    set q_net [[$register findITerm Q] getNet]
    set driver [[[$register findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set hold_mux [$driver getInst]
    if {[lsearch [lmap iterm [$hold_mux getITerms] {$iterm getNet}] $q_net] < 0} continue
    $hold_mux setLocation {*}[$register getLocation]
    $hold_mux setPlacementStatus PLACED
    incr moved
}
puts "link port cells moved to their pads $moved, [llength $port_registers] registers"

# ------------------------------------------------------------------------------
# Link port register clock pins
# ------------------------------------------------------------------------------

# Port registers beside the pads of all four edges would make the balanced
# link tree late everywhere. They are taken off it and get a tree of their
# own from the link mux once the main trees are built. Only those on the
# ungated root are taken.
set link_mux [[block] findInst u_link_clock_mux/u_mux]
set link_root_net [[$link_mux findITerm X] getNet]
set port_clock_pins {}
foreach inst $port_registers {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne $link_root_net} continue
    lappend port_clock_pins $iterm
    $iterm disconnect
}
puts "link port clock pins taken off the tree [llength $port_clock_pins]"

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own and clocks them
# far ahead of the registers. They are taken off the root here and hung on the
# register tree once it is built.
# The BIST clock pin of each SRAM follows its A_CLK pin. Left on the macro
# tree, u_dly0's was driven from the lane channel over 500 um (0.394 ns slew
# at the fast corner in run 08).
set sram_clock_pins {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    lappend sram_clock_pins $iterm
    $iterm disconnect
    [$inst findITerm A_BIST_CLK] disconnect
}

# ------------------------------------------------------------------------------
# Core clock bands
# ------------------------------------------------------------------------------

proc add_buffer {name master x y input_net} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create [block] ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# A branch whose registers come early by more than the tolerance gets
# buf_16 stages beside the root, one for each stage delay that it lacks.
# Every cell of a branch is named with its prefix.
proc pad_early_branches {root_net arrivals x y tolerance round} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set padded 0
    dict for {prefix arrival} $arrivals {
        if {$latest - $arrival < $tolerance} continue
        foreach iterm [$root_net getITerms] {
            if {![$iterm isInputSignal] || ![string match ${prefix}_* [[$iterm getInst] getName]]} continue
            set net $root_net
            set count [expr {max(1, int(round(($latest - $arrival) / $::balance_stage_delay)))}]
            for {set stage 0} {$stage < $count} {incr stage} {
                set net [add_buffer ${prefix}_balance_${round}_$stage sg13g2_buf_16 $x $y $net]
            }
            $iterm disconnect
            $iterm connect $net
            incr padded $count
            break
        }
    }
    return $padded
}

# One tree over the whole core ran the tree builder's inner nets across the
# snapshot rows (303 nets in run 11, up to 815 ps of clock-pin slew). The
# root's loads are split into the south band, the lane channel and the north
# band, at the middle of each snapshot row, and each band gets a tap buffer
# with a tree of its own. A hand-placed trunk of buf_16 repeaters runs from
# the clock mux through the middle gap of the snapshot rows to the taps.
set macro_rows_by_name [dict create]
foreach {row names orientation} $macro_rows { dict set macro_rows_by_name $row [list $names] }
proc row_box {row} {
    global macro_rows_by_name
    set boxes [lmap name [lindex [dict get $macro_rows_by_name $row] 0] {[[block] findInst $name] getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
                 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
lassign [row_box hist]  - - - hist_top
lassign [row_box lower] - lower_bottom - lower_top
lassign [row_box upper] - upper_bottom - upper_top
lassign [row_box delay] - delay_bottom
set lower_names [lindex [dict get $macro_rows_by_name lower] 0]
set gap_x [expr {([[[[block] findInst [lindex $lower_names 0]] getBBox] xMax] + \
                  [[[[block] findInst [lindex $lower_names 1]] getBBox] xMin]) / 2}]
set halo [dbu $macro_halo]
set bands [dict create \
    south [list [expr {$hist_top + $halo}]  [expr {$lower_bottom - $halo}]] \
    lane  [list [expr {$lower_top + $halo}] [expr {$upper_bottom - $halo}]] \
    north [list [expr {$upper_top + $halo}] [expr {$delay_bottom - $halo}]]]
set lower_middle [expr {($lower_bottom + $lower_top) / 2}]
set upper_middle [expr {($upper_bottom + $upper_top) / 2}]

# Global placement leaves a clock gate beside its enable logic, up to a
# macro row away from its registers. Each gate moves to the centre of its
# registers in the band that holds most of them, so its tree stays in that
# band. Repeater branches from the gate to other bands were tried and put
# those registers up to 1.8 ns late against the gate's own.
proc band_of {y} {
    return [expr {$y < $::lower_middle ? "south" : ($y < $::upper_middle ? "lane" : "north")}]
}

# Centre of the cells of some pins, held inside a band
proc load_centre {iterms band} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    lassign [dict get $::bands $band] bottom top
    return [list [expr {$sum_x / [llength $iterms]}] [expr {min(max($sum_y / [llength $iterms], $bottom), $top)}]]
}

set moved_gates 0
set split_gates 0
foreach inst [[block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL"} continue
    set members [dict create]
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} continue
        dict lappend members [band_of [lindex [[$iterm getInst] getLocation] 1]] $iterm
    }
    if {[dict size $members] == 0} continue
    if {[dict size $members] > 1} { incr split_gates }
    set band [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $members] 0]
    $inst setLocation {*}[load_centre [dict get $members $band] $band]
    incr moved_gates
}
puts "clock gates moved to their registers $moved_gates, $split_gates with registers in two bands"

# Each weight bank gate clocks about 128 registers in the lane channel and
# as many in the north band, so its tree crossed the upper snapshot row
# (run 13: 52 clock pins up to 351 ps at the typical corner). A gate with
# at least a cluster's worth of registers outside its own band gets a copy
# there, on the same clock, enable and test enable, which takes those
# registers. Both copies hang on their bands' taps.
set cloned 0
foreach inst [[block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL"} continue
    set gate_band [band_of [lindex [$inst getLocation] 1]]
    set remote [dict create]
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set band [band_of [lindex [[$iterm getInst] getLocation] 1]]
        if {$band ne $gate_band} { dict lappend remote $band $iterm }
    }
    dict for {band loads} $remote {
        if {[llength $loads] < $cts_cluster_size} continue
        set copy [odb::dbInst_create [block] [$inst getMaster] [$inst getName]_$band]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set net [odb::dbNet_create [block] [$gate_net getName]_$band]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        $copy setLocation {*}[load_centre $loads $band]
        $copy setPlacementStatus PLACED
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        incr cloned
    }
}
puts "clock gates copied into a second band $cloned"

set core_mux [[block] findInst u_core_clock_mux/u_mux]
set core_root_net [[$core_mux findITerm X] getNet]
set band_loads [dict create south {} lane {} north {}]
foreach iterm [$core_root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend band_loads [band_of [lindex [[$iterm getInst] getLocation] 1]] $iterm
}

# Taps at the centre of their loads
set taps [dict create]
dict for {band loads} $band_loads {
    dict set taps $band [load_centre $loads $band]
}

# The clock mux moves below the gap of the snapshot rows, so the trunk runs
# straight up and down through it. Global placement left it 360 um west of
# the gap, and the pad net runs east of it.
lassign [dict get $bands south] bottom top
set core_mux_x $gap_x
set core_mux_y [expr {($bottom + $top) / 2}]
$core_mux setLocation $core_mux_x $core_mux_y
$core_mux setPlacementStatus PLACED

# Trunk waypoints: to the gap, up or down through it, then along the band
# to its tap.
set routes [dict create]
dict for {band tap} $taps {
    lassign $tap tap_x tap_y
    lassign [dict get $bands $band] bottom top
    if {$band eq "south"} {
        dict set routes $band [list $core_mux_x $core_mux_y $tap_x $core_mux_y $tap_x $tap_y]
    } else {
        dict set routes $band [list $core_mux_x $core_mux_y $gap_x $bottom $tap_x $bottom $tap_x $tap_y]
    }
}

proc route_length {points} {
    set length 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# The point at a given distance along the route
proc route_point {points distance} {
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $piece && $piece > 0} {
            set fraction [expr {double($distance) / $piece}]
            return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        }
        set distance [expr {$distance - $piece}]
    }
    return [lrange $points end-1 end]
}

# A repeater may not stand on an SRAM or its halo, so one that falls there
# moves along the route to the first free point.
proc free_route_point {points distance} {
    set step [dbu 10.0]
    set length [route_length $points]
    while {$distance < $length} {
        lassign [route_point $points $distance] x y
        if {![crosses_macro [expr {$x - $::halo}] [expr {$y - $::halo}] [expr {$x + $::halo}] [expr {$y + $::halo}]]} {
            return [list $x $y]
        }
        incr distance $step
    }
    return [route_point $points $length]
}

set step [dbu $core_trunk_repeater_distance]
set trunk_stages [dict create]
dict for {band points} $routes {
    dict set trunk_stages $band [expr {max(1, int(ceil(double([route_length $points]) / $step)))}]
}
set most [tcl::mathfunc::max {*}[dict values $trunk_stages]]

set tap_nets {}
dict for {band points} $routes {
    set count [dict get $trunk_stages $band]
    set net $core_root_net
    for {set stage 0} {$stage < $most - $count} {incr stage} {
        set net [add_buffer core_trunk_${band}_pad_$stage sg13g2_buf_16 $core_mux_x $core_mux_y $net]
    }
    set length [route_length $points]
    for {set stage 1} {$stage < $count} {incr stage} {
        lassign [free_route_point $points [expr {$length * $stage / $count}]] x y
        set net [add_buffer core_trunk_${band}_$stage sg13g2_buf_16 $x $y $net]
    }
    lassign [dict get $taps $band] x y
    set net [add_buffer core_trunk_${band}_tap sg13g2_buf_16 $x $y $net]
    foreach iterm [dict get $band_loads $band] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    puts [format "core clock band %-5s %5d loads, tap at %.0f %.0f um, %d trunk stages" \
        $band [llength [dict get $band_loads $band]] [microns $x] [microns $y] $most]
}


# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Register clock pins below a driver, through buffers and clock gates
proc register_pins {driver} {
    set pins {}
    set pending [list $driver]
    while {[llength $pending]} {
        set pending [lassign $pending output]
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} continue
            if {[string match sg13g2_slgcp_* $master]} {
                lappend pending [$inst findITerm GCLK]
            } elseif {$master in $::cts_buffers} {
                lappend pending [$inst findITerm X]
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# With a list of nets the tree builder builds only those, so every gated
# clock net is listed with the band taps and the other clocks' roots, and
# each is built from its own gate. A second call of the builder in one
# session stopped on its characterization (CTS-0065) or crashed, so the
# gated and free trees are built in one call, and the free trees are
# balanced against the gated trees' insertion delay afterwards. The list is
# joined as plain text, since the builder splits it at spaces and takes the
# braces of a Tcl list into the names.
set gated_nets {}
foreach inst [[block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend gated_nets [$net getName] }
}

# A gate above a few hundred registers (the lane array's root gate) has a
# tree as deep as its band's free tree. Left on the tap's tree of gates, its
# registers came up to 1.2 ns after the free ones, so it hangs on the band
# tap itself, beside the roots of the tap's own trees.
set root_gates {}
foreach inst [[block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[lsearch $tap_nets [[$clock_pin getNet] getName]] < 0} continue
    if {[llength [register_pins [$inst findITerm GCLK]]] < $root_gate_registers} continue
    lappend root_gates [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
    puts "root gate [$inst getName] on [[lindex $root_gates end 1] getName]"
}

set link_root_name [$link_root_net getName]
set tck_root_name [[[[block] findInst u_pad_tck] findITerm p2c] getNet]
set tck_root_name [$tck_root_name getName]
clock_tree_synthesis \
    -clk_nets                     [join [list {*}$tap_nets $link_root_name $tck_root_name {*}$gated_nets] " "] \
    -buf_list                     $cts_buffer_list \
    -root_buf                     $cts_root_buffer \
    -tree_buf                     $cts_tree_buffer \
    -sink_clustering_buffer       $cts_leaf_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers     $cts_buffer_distance \
    -dont_use_dummy_load \
    -repair_clock_nets

foreach root_gate $root_gates {
    lassign $root_gate clock_pin net
    $clock_pin connect $net
}

# The builder's copy of the link mux carries the original's hierarchical name
# at the top, which the flow's own SPEF reader cannot match (run 16: STA-1648
# and STA-1650 on its pin and net), so the copy and its net are renamed.
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match clone_* $name] || [string first / $name] < 0} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [$net getName] eq $name} {
        $net rename [string map {/ _} $name]
    }
    $inst rename [string map {/ _} $name]
    puts "tree builder copy $name renamed [$inst getName]"
}

# ------------------------------------------------------------------------------
# Link port tree
# ------------------------------------------------------------------------------

# The tree builder clones the link mux and roots its trees in the middle of
# the die, 1.85 ns from the pad. The port registers get a copy of the mux
# beside the pad instead, with the same inputs and select, and one leaf
# buffer for each group of at most eight along a pad side. Each leaf is
# reached from the mux by its own chain of buf_16 repeaters along the lane
# channel and then the core edge, and short chains are padded to the longest
# one's stage count to keep the leaves within the port skew bar.

set port_sides [dict create]
foreach iterm $port_clock_pins {
    lassign [[$iterm getInst] getLocation] x y
    set distances [list \
        west  [expr {$x - [$core xMin]}] east  [expr {[$core xMax] - $x}] \
        south [expr {$y - [$core yMin]}] north [expr {[$core yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$side in {west east} ? $y : $x}]
    dict lappend port_sides $side [list $along $iterm $x $y]
}

set leaves {}
dict for {side members} $port_sides {
    set members [lsort -index 0 -integer $members]
    for {set first 0} {$first < [llength $members]} {incr first $cts_cluster_size} {
        set group [lrange $members $first [expr {$first + $cts_cluster_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            incr sum_x [lindex $member 2]
            incr sum_y [lindex $member 3]
        }
        lappend leaves [list ${side}_$first [expr {$sum_x / [llength $group]}] \
            [expr {$sum_y / [llength $group]}] [lmap member $group {lindex $member 1}]]
    }
}

set port_mux [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_mux2_2] u_link_port_clock_mux]
set link_pad_pin [[[block] findInst u_pad_clk_link] findITerm p2c]
lassign [pad_point $link_pad_pin] mux_x mux_y
$port_mux setLocation $mux_x $mux_y
$port_mux setPlacementStatus PLACED
[$port_mux findITerm A0] connect [$link_pad_pin getNet]
foreach pin {A1 S} {
    [$port_mux findITerm $pin] connect [[$link_mux findITerm $pin] getNet]
}
set port_mux_net [odb::dbNet_create [block] link_port_mux_clock]
$port_mux_net setSigType CLOCK
[$port_mux findITerm X] connect $port_mux_net
set port_root_net [add_buffer link_port_root sg13g2_buf_16 $mux_x $mux_y $port_mux_net]

set step [dbu $port_repeater_distance]
set stages [dict create]
foreach leaf $leaves {
    lassign $leaf name x y
    set length [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    dict set stages $name [expr {max(1, int(ceil(double($length) / $step)))}]
}
set most [tcl::mathfunc::max {*}[dict values $stages]]

foreach leaf $leaves {
    lassign $leaf name leaf_x leaf_y pins
    set count [dict get $stages $name]
    set net $port_root_net
    for {set stage 0} {$stage < $most - $count} {incr stage} {
        set net [add_buffer link_port_${name}_pad_$stage sg13g2_buf_16 $mux_x $mux_y $net]
    }

    # Along the channel first, then along the edge
    set length_x [expr {$leaf_x - $mux_x}]
    set length_y [expr {$leaf_y - $mux_y}]
    set length [expr {abs($length_x) + abs($length_y)}]
    for {set stage 1} {$stage < $count} {incr stage} {
        set run [expr {double($length) * $stage / $count}]
        if {$run <= abs($length_x)} {
            set x [expr {$mux_x + ($length_x < 0 ? -$run : $run)}]
            set y $mux_y
        } else {
            set x $leaf_x
            set rest [expr {$run - abs($length_x)}]
            set y [expr {$mux_y + ($length_y < 0 ? -$rest : $rest)}]
        }
        set net [add_buffer link_port_${name}_$stage sg13g2_buf_16 $x $y $net]
    }

    set net [add_buffer link_port_${name}_leaf $port_leaf_buffer $leaf_x $leaf_y $net]
    foreach iterm $pins {
        $iterm connect $net
    }
}
puts "link port tree: [llength $leaves] leaves, $most stages"
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A padding stage beside the mux is faster than a stage with its wire, so
# the leaves are measured and early ones padded again, up to three rounds.
proc leaf_arrival {name} {
    set latest 0.0
    set net [[[[block] findInst link_port_${name}_leaf] findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

for {set round 0} {$round < 3} {incr round} {
    set arrivals [dict create]
    foreach leaf $leaves {
        dict set arrivals link_port_[lindex $leaf 0] [leaf_arrival [lindex $leaf 0]]
    }
    set padded [pad_early_branches $port_root_net $arrivals $mux_x $mux_y $port_balance_tolerance $round]
    puts [format "link port leaves %.3f to %.3f ns, %d padded" \
        [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $padded]
    if {$padded == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# The tree builder roots a tree of up to 16 sinks in one buffer, over the
# kit's fanout limit of 8. Such a buffer gets a twin beside it, which takes
# the loads on one side of the load centre.
set split 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $cts_buffers} continue
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $cts_cluster_size} continue
    set keyed [lmap iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        list [expr {$x + $y}] $iterm
    }]
    set moved [lrange [lsort -integer -index 0 $keyed] [expr {[llength $loads] / 2}] end]
    lassign [$inst getLocation] x y
    set net [add_buffer [$inst getName]_twin $master $x $y [[$inst findITerm A] getNet]]
    foreach item $moved {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $net
    }
    incr split
}
puts "clock buffers split for fanout $split"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree timing
# ------------------------------------------------------------------------------

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc free_tree_nets {} {
    global cts_cluster_size
    set nets {}
    set pending [list [[[block] findInst u_core_clock_mux/u_mux] findITerm X]]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        set net [$driver getNet]
        lappend nets [list $net [get_property [pin_of $driver] arrival_max_rise] \
            {*}[[$driver getInst] getLocation] [expr {[llength [$net getITerms]] - 1}]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $::cts_buffers} {
                lappend pending [$inst findITerm X]
            }
        }
    }
    return $nets
}

proc register_arrivals {driver} {
    return [lmap iterm [register_pins $driver] {get_property [pin_of $iterm] arrival_max_rise}]
}

# ------------------------------------------------------------------------------
# Tree elements clear of the SRAM corners
# ------------------------------------------------------------------------------

# The tree builder places a buffer at a grid point of its parent's tree, not
# among its loads. Beside a macro corner that leaves the buffer on one side
# and its registers on the other (run 17: 16 leaves of the detector queue
# gates above the top corner of u_hist0, their registers west of it), and
# the wire runs round the corner. Each buffer or gate whose own net or input
# wire has such a load moves to the nearest point that has fewer, inside
# 200 um and outside every macro's halo.
proc crossing_count {x y points} {
    set count 0
    foreach {load_x load_y} $points {
        if {[crosses_macro $x $y $load_x $load_y]} { incr count }
    }
    return $count
}

proc in_halo {x y} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left - $::halo && $x < $right + $::halo && $y > $bottom - $::halo && $y < $top + $::halo} {
            return 1
        }
    }
    return 0
}

set corner_reach [dbu 200.0]
set corner_step  [dbu 10.0]
set corner_moved 0
set corner_left  0
foreach net [macro_crossing_clock_nets] {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ni $cts_buffers && ![string match sg13g2_slgcp_* $master]} continue
    set input [$inst findITerm [expr {[string match sg13g2_slgcp_* $master] ? "CLK" : "A"}]]
    set parent [[[$input getNet] getFirstOutput] getInst]
    set points [list {*}[$parent getLocation]]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend points {*}[[$iterm getInst] getLocation]
        incr registers
    }
    if {$registers == 0} continue
    lassign [$inst getLocation] x y
    set best_count [crossing_count $x $y $points]
    set best_length 0
    set best ""
    for {set dx -$corner_reach} {$dx <= $corner_reach} {incr dx $corner_step} {
        for {set dy -$corner_reach} {$dy <= $corner_reach} {incr dy $corner_step} {
            set length [expr {abs($dx) + abs($dy)}]
            if {$length > $corner_reach} continue
            set new_x [expr {$x + $dx}]
            set new_y [expr {$y + $dy}]
            if {[in_halo $new_x $new_y]} continue
            set count [crossing_count $new_x $new_y $points]
            if {$count < $best_count || ($count == $best_count && $best ne "" && $length < $best_length)} {
                set best [list $new_x $new_y]
                set best_count $count
                set best_length $length
            }
        }
    }
    if {$best eq ""} {
        incr corner_left
        continue
    }
    $inst setLocation {*}$best
    incr corner_moved
    if {$best_count > 0} { incr corner_left }
}
puts "tree elements moved clear of SRAM corners $corner_moved, $corner_left still across"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Subtree balancing
# ------------------------------------------------------------------------------

# Each band tap drives the roots of the tree builder's two trees, one for its
# registers and one for its clock gates, and any root gate. Below each gate
# lies a gated tree whose depth follows its register count, so gated
# registers came up to 1.2 ns after free ones. Every net of a band is
# balanced from the leaves up. Each buffer or gate on it whose registers
# come earlier than those of its latest sibling by more than the tolerance
# gets small buffer stages in front of it, so every subtree arrives at one
# time before its parent net is balanced.
proc tree_nets_by_depth {root_net} {
    set levels [dict create]
    set pending [list $root_net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net depth]
        dict lappend levels $depth $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp_* $master]} {
                set next [[$inst findITerm GCLK] getNet]
            } elseif {$master in $::cts_buffers} {
                set next [[$inst findITerm X] getNet]
            } else {
                continue
            }
            if {$next ne "NULL"} { lappend pending $next [expr {$depth + 1}] }
        }
    }
    return $levels
}

proc mean_arrival {iterms} {
    return [lindex [spread [lmap iterm $iterms {get_property [pin_of $iterm] arrival_max_rise}]] 0]
}

proc balance_net {net} {
    set children {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match sg13g2_slgcp_* $master]} {
            set pins [register_pins [$inst findITerm GCLK]]
        } elseif {$master in $::cts_buffers} {
            set pins [register_pins [$inst findITerm X]]
        } else {
            lappend registers $iterm
            continue
        }
        if {[llength $pins]} { lappend children [list [list $iterm] [mean_arrival $pins]] }
    }
    if {[llength $children] + ([llength $registers] > 0) < 2} { return 0 }

    # The registers that an inner net drives itself form one more child,
    # which is padded as a group.
    if {[llength $registers]} { lappend children [list $registers [mean_arrival $registers]] }
    set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]]
    set padded 0
    foreach child $children {
        lassign $child iterms mean
        set count [expr {int(round(($latest - $mean) / $::subtree_pad_delay))}]
        if {$latest - $mean <= $::subtree_balance_tolerance || $count == 0} continue
        lassign [load_centre $iterms [band_of [lindex [[[lindex $iterms 0] getInst] getLocation] 1]]] x y
        set source $net
        for {set stage 0} {$stage < $count} {incr stage} {
            set source [add_buffer subtree_pad_[incr ::subtree_pads] $::subtree_pad_buffer $x $y $source]
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $source
        }
        incr padded $count
    }
    return $padded
}

# Bands are balanced level by level from the deepest, with the timing
# brought up to date after each level that took stages.
proc balance_subtrees {pass} {
    set band_levels [dict create]
    set deepest 0
    foreach tap_net_name $::tap_nets {
        set levels [tree_nets_by_depth [[block] findNet $tap_net_name]]
        dict set band_levels $tap_net_name $levels
        set deepest [expr {max($deepest, [tcl::mathfunc::max {*}[dict keys $levels]])}]
    }
    for {set depth $deepest} {$depth >= 0} {incr depth -1} {
        set padded 0
        dict for {tap_net_name levels} $band_levels {
            if {![dict exists $levels $depth]} continue
            foreach net [dict get $levels $depth] {
                incr padded [balance_net $net]
            }
        }
        if {$padded == 0} continue
        estimate_parasitics -placement
        lassign [spread [pin_arrivals [clock_sink_pins clk_core] max]] mean low high
        puts [format "subtree balancing pass %d depth %d: %d stages, registers %.3f to %.3f ns" \
            $pass $depth $padded $low $high]
    }
    detailed_placement
    estimate_parasitics -placement
}

# The tree builder leaves long gate nets (up to 0.9 ns of wire on one leaf
# of clock gates) that the electrical repair would buffer after the fact and
# undo the balance, so the clock nets are repaired first.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

set subtree_pads 0
balance_subtrees 1

# ------------------------------------------------------------------------------
# Band and leaf balancing
# ------------------------------------------------------------------------------

# The bands' trees differ in depth and the short trunks are padded beside
# the mux, so early bands get stages at the head of their trunks.
proc balance_bands {pass} {
    for {set round 0} {$round < 4} {incr round} {
        set arrivals [dict create]
        foreach band [dict keys $::taps] {
            set tap [[block] findInst core_trunk_${band}_tap]
            dict set arrivals core_trunk_$band [lindex [spread [register_arrivals [$tap findITerm X]]] 0]
        }
        set padded [pad_early_branches $::core_root_net $arrivals $::core_mux_x $::core_mux_y \
            $::band_balance_tolerance ${pass}_$round]
        puts "band balancing pass $pass round $round: [join [lmap {name mean} $arrivals {format "%s %.3f" $name $mean}] {, }] ns, $padded padded"
        if {$padded == 0} break
        detailed_placement
        estimate_parasitics -placement
    }
}

balance_bands 1

# Each clock gate and each leaf buffer of the free tree whose registers miss
# the median by more than the tolerance has its input moved to a nearby tree
# net whose arrival brings them to it.
# A branch wire may not pass an SRAM (crosses_macro), since it would be
# routed round the row (run 10: a register in the north band on a tree net
# south of the upper snapshot row, 733 ps of clock slew at the typical
# corner).
# A moved element takes no loads and a net that took loads is not moved,
# so no leaf can come to hang below its own load and close a loop (run 09
# joined two leaf buffers so and left 512 registers unclocked).
set moved_nets  [dict create]
set loaded_nets [dict create]
set clocked_registers [llength [clock_sink_pins clk_core]]
set balance_tolerance 0.08
set balance_reach     [dbu 200.0]
# Estimated delay of the new branch wire, ns per um, with 0.03 ns for the load
set balance_wire_delay 0.0003
for {set round 0} {$round < 3} {incr round} {
    set registers [lsort -real [pin_arrivals [clock_sink_pins clk_core] max]]
    set median [lindex $registers [expr {[llength $registers] / 2}]]
    set nets [free_tree_nets]
    set loads [dict create]
    foreach item $nets { dict set loads [lindex $item 0] [lindex $item 4] }

    # Elements: every clock gate, and every free-tree buffer that drives no buffer
    set elements {}
    foreach item $nets {
        set net [lindex $item 0]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp_* $master]} {
                lappend elements $iterm [$inst findITerm GCLK]
            } elseif {$master in $cts_buffers} {
                set output [$inst findITerm X]
                set leaf 1
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] in $cts_buffers} { set leaf 0 }
                }
                if {$leaf} { lappend elements $iterm $output }
            }
        }
    }

    set moved 0
    foreach {input output} $elements {
        if {[dict exists $loaded_nets [$output getNet]]} continue
        set arrivals [register_arrivals $output]
        if {[llength $arrivals] == 0} continue
        set mean [lindex [spread $arrivals] 0]
        set offset [expr {$mean - $median}]
        if {abs($offset) <= $balance_tolerance} continue
        set here [get_property [pin_of $input] arrival_max_rise]
        set wanted [expr {$here - $offset}]
        lassign [[$input getInst] getLocation] x y
        set best ""
        set best_error [expr {abs($offset)}]
        foreach item $nets {
            lassign $item net arrival net_x net_y
            if {[dict exists $moved_nets $net] || $net eq [$output getNet] || $net eq [$input getNet] || \
                [dict get $loads $net] >= $cts_cluster_size} continue
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$distance > $balance_reach || [crosses_macro $x $y $net_x $net_y]} continue
            set error [expr {abs($arrival + 0.03 + $balance_wire_delay * [microns $distance] - $wanted)}]
            if {$error < $best_error - 0.02} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq ""} continue
        dict incr loads [$input getNet] -1
        dict incr loads $best
        $input disconnect
        $input connect $best
        dict set moved_nets [$output getNet] 1
        dict set loaded_nets $best 1
        incr moved
    }
    estimate_parasitics -placement
    set registers [pin_arrivals [clock_sink_pins clk_core] max]
    lassign [spread $registers] mean low high
    puts [format "leaf balancing round %d: %d of %d moved, registers %.3f to %.3f ns" \
        $round $moved [expr {[llength $elements] / 2}] $low $high]
    if {[llength $registers] != $clocked_registers} {
        error "leaf balancing left [llength $registers] of $clocked_registers registers clocked by clk_core"
    }
}

# A tree buffer whose loads were all moved away drives nothing (11 in run
# 10) and is removed, with any buffer that then drives nothing.
set removed 0
while {1} {
    set idle {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $cts_buffers} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend idle $inst
        }
    }
    if {[llength $idle] == 0} break
    foreach inst $idle {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "idle tree buffers removed $removed"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------

set registers [clock_sink_pins clk_core]
set register_mean [lindex [spread [pin_arrivals $registers max]] 0]
set target [expr {$register_mean - $sram_clock_early}]

# Candidates are the ungated clk_core tree nets below the clock mux that have
# room for one more load under the fanout limit.
set candidates {}
set pending [list [[[block] findInst u_core_clock_mux/u_mux] findITerm X]]
while {[llength $pending]} {
    set pending [lassign $pending driver]
    set net [$driver getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads <= $cts_cluster_size - 2} {
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend candidates $net [get_property $pin arrival_max_rise] \
            {*}[[$driver getInst] getLocation]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend pending [$inst findITerm X]
        }
    }
}

foreach iterm $sram_clock_pins {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    lassign [crossing_point $iterm] edge_x edge_y
    # A net inside the early window is taken first, else the nearest in
    # arrival to the target.
    set best ""
    set best_error 1e9
    foreach {net arrival x y} $candidates {
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$distance > $sram_clock_reach || [crosses_macro $x $y $edge_x $edge_y]} continue
        set early [expr {$register_mean - $arrival}]
        set error [expr {abs($arrival - $target)}]
        if {$early < 0.0 || $early > $sram_clock_early_max} { set error [expr {$error + 10.0}] }
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        # Left on the root, the SRAMs pulled repair buffers onto the root net
        # and made the whole tree 2.5 ns late, so the stage stops instead.
        error "no tree net within reach of [$inst getName] on its pin side"
    }
    $iterm connect $best
    [$inst findITerm A_BIST_CLK] connect $best
    puts [format "%-28s on %s" [$inst getName] [$best getName]]
}

# The SRAM clock pins and the removed buffers change a few nets, so the
# bands are balanced once more.
balance_subtrees 2
balance_bands 2

# ------------------------------------------------------------------------------
# Mode nets
# ------------------------------------------------------------------------------

# repair_design skips nets held by case analysis, which left scan_en with
# over 9,000 loads and test_mode with 43. Their case analysis is lifted for
# one electrical repair, and the SDC read again below sets it back.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_core/u_jtag_tap/test_mode_q*/Q]
unset_case_analysis [get_pins u_core/u_jtag_tap/mbist_enable_q*/Q]
unset_case_analysis [get_pins u_core/u_mbist/u_enable_sync/stage2*/Q]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# ------------------------------------------------------------------------------
# Output pad drivers
# ------------------------------------------------------------------------------

# An output pad's delay into the board load grows by over a nanosecond with
# a slow edge on c2p, which no Liberty limit flags. Each output net gets a
# buffer beside its pad. The TDO register stays in the TAP, so its net also
# gets one at the register for the long wire.
foreach inst [[block] getInsts] {
    if {![regexp {^u_pad_(tx_data_[0-9]+|tx_valid|tx_last|rx_credit|tdo)$} [$inst getName] -> port]} continue
    set iterm [$inst findITerm c2p]
    set net [[$iterm getNet] getName]
    lassign [pad_point $iterm] x y
    insert_buffer -buffer_cell $pad_buffer -net $net -location [list [microns $x] [microns $y]] \
        -buffer_name ${port}_pad_buffer -net_name ${port}_pad
    if {$port ne "tdo"} continue
    lassign [[[[[block] findNet $net] getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $pad_buffer -net $net -location [list [microns $x] [microns $y]] \
        -buffer_name ${port}_drive_buffer -net_name ${port}_drive
}
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port delays follow the built tree, so the SDC is read again first, and the
# clocks it creates afresh are propagated again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree [file join $flow_dir 10_cts_clocks_before_repair.txt]

repair_timing -setup -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

detailed_placement
check_placement -verbose
global_connect

write_db [stage_db 10_cts]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report_timing.tcl
report_clock_slacks [file join $flow_dir 10_cts_timing.txt]
report_clock_tree [file join $flow_dir 10_cts_clocks.txt]
