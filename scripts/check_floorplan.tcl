# ==============================================================================
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ==============================================================================

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_db 8_place]}]
read_db $database

source scripts/results.tcl

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization 0.53
set utilization_slack  0.02
set target_halo        20.0
set target_gap         60.0
set target_chains      16
set target_top_layer   Metal5
set layer_order        {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

result [expr {$utilization == $target_utilization}] "flow utilization setting $utilization"
result [expr {$macro_halo == $target_halo}]         "flow macro halo setting $macro_halo um"
result [expr {$macro_gap == $target_gap}]           "flow macro gap setting $macro_gap um"
result [expr {$scan_chains == $target_chains}]      "flow scan chain setting $scan_chains"
set top_signal [lindex $signal_layers end]
result [expr {[lsearch $layer_order $top_signal] <= [lsearch $layer_order $target_top_layer]}] \
    "flow top signal layer $top_signal"
result [expr {$macro_blocked eq {Metal1 Metal2 Metal3 Metal4}}] "flow blocks $macro_blocked over macros"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]] \
                               && ![string match sg13g2_decap_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
set utilization_text [format "utilization %.3f of the core (%.0f um2 cells, %.0f um2 macros, %.0f um2 core)" \
    $placed_utilization $cell_area $macro_area $core_area]

# Utilization is defined on the placed design before the clock tree, so a
# later database only reports it.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
    puts "note  $utilization_text, after the tree and repairs; the target is held at placement"
} else {
    result [expr {abs($placed_utilization - $target_utilization) <= $utilization_slack}] $utilization_text
}

set die [[block] getDieArea]
result [expr {[$die dx] == [$die dy]}] [format "square die %.1f um" [microns [$die dx]]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

result [expr {[llength $macros] == 8}] "[llength $macros] SRAMs placed"

set row_bottoms {}
foreach {row names orient} $macro_rows {
    set boxes {}
    foreach name $names {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            result 0 "$name missing"
            continue
        }
        set box [$inst getBBox]
        lappend boxes $box
        result [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient]"

        # Signal pins must face the band that the row serves.
        set pin_y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr pins
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set facing [expr {$pin_y / $pins > $centre ? "up" : "down"}]
        set wanted [expr {$orient eq "MX" ? "up" : "down"}]
        result [expr {$facing eq $wanted}] "$name pins face $facing"
        result [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] "$name placement [$inst getPlacementStatus]"
    }
    if {[llength $boxes] == 2} {
        lassign $boxes left right
        set gap [microns [expr {[$right xMin] - [$left xMax]}]]
        result [expr {abs($gap - $target_gap) <= 1.0}] [format "row %s gap %.2f um" $row $gap]
        result [expr {[$left yMin] == [$right yMin]}] "row $row aligned"
        lappend row_bottoms [$left yMin]
    }
}
result [expr {$row_bottoms eq [lsort -integer $row_bottoms]}] "macro rows run south to north"
set row_height [dbu 3.78]
foreach {row names orient} $macro_rows { set row_names($row) $names }
set hist_box [[[block] findInst [lindex $row_names(hist) 0]] getBBox]
set delay_box [[[block] findInst [lindex $row_names(delay) 0]] getBBox]
result [expr {[$hist_box yMin] - [$core yMin] < $row_height}] "hist row on the south core edge"
result [expr {[$core yMax] - [$delay_box yMax] < $row_height}] "delay row on the north core edge"

# Every macro inside the core, on the manufacturing grid, apart from the
# others and shielded on Metal1-4.
set grid [[ord::get_db_tech] getManufacturingGrid]
set obstructions {}
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                   && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    result $inside "[$inst getName] inside the core"
    lassign [$inst getLocation] x y
    result [expr {$x % $grid == 0 && $y % $grid == 0}] "[$inst getName] on the manufacturing grid"
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            result 0 "[$inst getName] overlaps [$other getName]"
        }
    }
    foreach layer $macro_blocked {
        set covered 0
        foreach item $obstructions {
            lassign $item name x0 y0 x1 y1
            if {$name eq $layer && $x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} {
                set covered 1
            }
        }
        result $covered "[$inst getName] blocked on $layer"
    }
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

set halo [dbu $target_halo]
set intruders 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
         && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$intruders < 5} { puts "      [$inst getName] within the halo of [$macro getName]" }
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "$intruders cells within $target_halo um of a macro"

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------

# Placed density of the bands between the macro rows, against a bar above
# which the detailed router has been seen to struggle.
set band_limit 0.80
set row_spans {}
foreach {row names orientation} $macro_rows {
    set low {}
    set high {}
    foreach name $names {
        set box [[[block] findInst $name] getBBox]
        if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
        if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
    lappend row_spans [list $row $low $high]
}
set core_width [microns [$core dx]]
foreach {band lower upper} {south hist lower lane lower upper north upper delay} {
    set bottom [lindex [lsearch -inline -index 0 $row_spans $lower] 2]
    set top    [lindex [lsearch -inline -index 0 $row_spans $upper] 1]
    set band_cells 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$middle < $bottom || $middle >= $top} continue
        set master [$inst getMaster]
        set band_cells [expr {$band_cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set band_area [expr {$core_width * ([microns $top] - [microns $bottom])}]
    set density [expr {$band_area > 0 ? $band_cells / $band_area : 1.0}]
    result [expr {$band_area > 0 && $density <= $band_limit}] \
        [format "%s band %.0f um high, placed density %.2f" $band [expr {[microns $top] - [microns $bottom]}] $density]
}

set unplaced 0
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
result [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

set reach [dbu [expr {$ring_depth + 1.0}]]
proc pad_side {inst} {
    global die reach
    set box [$inst getBBox]
    if {[$box yMin] < $reach && [$box yMax] <= $reach} { return south }
    if {[$box yMax] > [$die yMax] - $reach && [$box yMin] >= [$die yMax] - $reach} { return north }
    if {[$box xMin] < $reach && [$box xMax] <= $reach} { return west }
    if {[$box xMax] > [$die xMax] - $reach && [$box xMin] >= [$die xMax] - $reach} { return east }
    return inside
}

set pad_count 0
foreach side {south west east north} {
    set along {}
    foreach pad $pads($side) {
        set inst [[block] findInst u_pad_$pad]
        if {$inst eq "NULL"} {
            result 0 "pad u_pad_$pad missing"
            continue
        }
        incr pad_count
        set found [pad_side $inst]
        if {$found ne $side} { result 0 "u_pad_$pad on the $found side, not $side" }
        lassign [$inst getLocation] x y
        lappend along [expr {$side in {south north} ? $x : $y}]
    }
    result [expr {$along eq [lsort -integer $along]}] "$side pads in order"

    # A VDD and VSS pair stands at the centre of the side.
    set middle [expr {[llength $pads($side)] / 2}]
    set centre [lrange $pads($side) [expr {$middle - 2}] [expr {$middle + 1}]]
    set pair [expr {[llength [lsearch -all -glob $centre vdd_*]] > 0 && [llength [lsearch -all -glob $centre vss_*]] > 0}]
    result $pair "$side core supply pair at the centre"
}
result [expr {$pad_count == 72}] "$pad_count pads"

set core_supply [dict create south 4 north 4 west 2 east 2]
set ring_supply [dict create south 4 north 2 west 2 east 4]
foreach side {south west east north} {
    set vdd [llength [lsearch -all -regexp $pads($side) {^(vdd|vss)_}]]
    set io  [llength [lsearch -all -regexp $pads($side) {^io(vdd|vss)_}]]
    result [expr {$vdd == [dict get $core_supply $side] && $io == [dict get $ring_supply $side]}] \
        "$side supply pads $vdd core, $io ring"
}

foreach {side expected} {
    west  {clk_link rx_valid rx_last rx_data_5 rx_data_6 rx_data_7 rx_data_8 rx_data_9
           rx_data_10 rx_data_11 rx_data_12 rx_data_13 rx_data_14 rx_data_15}
    south {rx_data_0 rx_data_1 rx_data_2 rx_data_3 rx_data_4 tx_credit clk_core rst_core_n
           rst_link_n scan_en}
    east  {tx_valid tx_last tx_data_6 tx_data_7 tx_data_8 tx_data_9 tx_data_10 tx_data_11
           tx_data_12 tx_data_13 tx_data_14 tx_data_15}
    north {tx_data_0 tx_data_1 tx_data_2 tx_data_3 tx_data_4 tx_data_5 rx_credit tck tms tdi
           tdo trst_n}
} {
    set wrong {}
    foreach pad $expected {
        set inst [[block] findInst u_pad_$pad]
        if {$inst eq "NULL" || [pad_side $inst] ne $side} { lappend wrong $pad }
    }
    result [expr {[llength $wrong] == 0}] "$side signal pads [expr {[llength $wrong] ? "misplaced: $wrong" : "as planned"}]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set scan_masters [dict values [dict create {*}$scan_swap]]
set scan_flops 0
foreach inst $cells {
    if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] ne "NULL"} {
        incr scan_flops
    }
}

# Repair may have put buffers and hold delay cells between two chain
# elements, so the search goes through both.
set buffer_pattern {^sg13g2_(buf_[0-9]+|dlygate4sd[123]_1)$}

proc next_scan_load {net} {
    global buffer_pattern
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set name [$inst getName]
                if {$pin eq "SCD"} { return $iterm }
                if {$pin eq "D" && [string match u_scan_lockup_* $name]} { return $iterm }
                if {$pin eq "A" && [string match u_scan_out_* $name]} { return $iterm }
                if {[regexp $buffer_pattern [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} { lappend further $output }
                }
            }
        }
        set nets $further
    }
    return ""
}

proc driver_of {net} {
    global buffer_pattern
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp $buffer_pattern [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set lengths {}
set traced 0
set chains_ok 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set pad [[block] findInst u_pad_rx_data_$chain]
    set net [[$pad findITerm p2c] getNet]
    set length 0
    set end ""
    set bad {}
    for {set step 0} {$step < 100000} {incr step} {
        set load [next_scan_load $net]
        if {$load eq ""} break
        set inst [$load getInst]
        set name [$inst getName]
        if {[string match u_scan_out_* $name]} {
            set end $name
            break
        }
        foreach pattern $scan_excluded {
            if {[string match $pattern $name]} { lappend bad $name }
        }
        if {[[$load getMTerm] getName] eq "SCD"} { incr length }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    result [expr {$end eq "u_scan_out_$chain"}] "chain $chain from rx_data\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}], $length flops"
    if {[llength $bad]} { result 0 "chain $chain holds excluded registers [lrange $bad 0 3]" }
    lappend lengths $length
    incr traced $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {$longest - $shortest <= 1}] "chains balanced, $shortest to $longest flops"
result [expr {$traced == $scan_flops && $scan_flops > 0}] "$traced of $scan_flops stitched scan flops on the chains"

# Every flop off the chains must be a TAP register or a synchronizer's first
# stage, which the settings name by instance.
set left_out {}
set stray {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?df} $master]} continue
    if {$master in $scan_masters && [[$inst findITerm SCD] getNet] ne "NULL"} continue
    set name [$inst getName]
    set allowed 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} { set allowed 1 }
    }
    if {$allowed} { lappend left_out $name } else { lappend stray $name }
}
result [expr {[llength $stray] == 0}] "[llength $left_out] flops off the chains are TAP registers or synchronizer first stages[expr {[llength $stray] ? ", [llength $stray] are not: [join [lrange $stray 0 5] " "]" : ""}]"

set latch_ok 1
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $scan_lockup} continue
    set source [driver_of [[$inst findITerm D] getNet]]
    if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
        set latch_ok 0
        continue
    }
    set latch_clock [driver_of [[$inst findITerm GATE_N] getNet]]
    set flop_clock [driver_of [[$source findITerm CLK] getNet]]
    if {$latch_clock ne $flop_clock} { set latch_ok 0 }
}
result $latch_ok "lockup latches open on the clock of the flop before them"

# ------------------------------------------------------------------------------
# TopMetal2 spacing
# ------------------------------------------------------------------------------

# Parallel TopMetal2 lines wider than 5 um keep 5 um apart where they run side
# by side for more than 50 um.
set wide [dbu 5.0]
set run [dbu 50.0]
set lines {}
foreach net [[block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "TopMetal2"} continue
            lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set close 0
foreach a $lines {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $lines {
        if {$a eq $b} continue
        lassign $b bx0 by0 bx1 by1
        if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        if {($overlap_x > $run && $gap_y > 0 && $gap_y < $wide) || ($overlap_y > $run && $gap_x > 0 && $gap_x < $wide)} {
            if {$close < 10} {
                puts [format "      TopMetal2 (%.2f %.2f %.2f %.2f) near (%.2f %.2f %.2f %.2f)" \
                    [microns $ax0] [microns $ay0] [microns $ax1] [microns $ay1] \
                    [microns $bx0] [microns $by0] [microns $bx1] [microns $by1]]
            }
            incr close
        }
    }
}
result [expr {$close == 0 && [llength $lines] > 0}] "[expr {$close / 2}] of [llength $lines] TopMetal2 lines closer than 5 um to a wide neighbour over 50 um"

puts "check_floorplan: $failures failed"
if {$failures > 0} { exit 1 }
