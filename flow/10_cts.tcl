# ==============================================================================
# 10_cts.tcl    Clock trees and timing repair against them
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 9_repair_timing]
read_timing_libraries
read_sdc constraints/func.sdc
read_parasitic_settings

set_routing_layers -signal [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own and clocks them
# far ahead of the registers. They are taken off the root here and hung on the
# register tree once it is built.
set sram_clock_pins {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The clk_core pad sits on the south edge and its clock mux in the lane
# channel, so repair_clock_nets buffers the pad net as the trunk.
clock_tree_synthesis \
    -buf_list                     $cts_buffers \
    -root_buf                     sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers     $cts_buffer_distance \
    -dont_use_dummy_load \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------

source flow/clock_report.tcl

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
    if {$loads < $cts_cluster_size} {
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

foreach {iterm old_net} $sram_clock_pins {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_error 1e9
    foreach {net arrival x y} $candidates {
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$distance > $sram_clock_reach} continue
        set early [expr {$register_mean - $arrival}]
        if {$early < 0.0 || $early > $sram_clock_early_max} continue
        set error [expr {abs($arrival - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        puts "no tree net near [$inst getName], clock pin left on [$old_net getName]"
        $iterm connect $old_net
        continue
    }
    $iterm connect $best
    puts [format "%-28s on %s" [$inst getName] [$best getName]]
}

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

set core [[block] getCoreArea]
set edge_margin [dbu 2.0]

# An output pad's delay into the board load grows by over a nanosecond with
# a slow edge on c2p, which no Liberty limit flags. Each link and JTAG output
# net gets one buffer at its driver for the long wire and one beside the pad.
foreach inst [[block] getInsts] {
    if {![regexp {^u_pad_(tx_data_[0-9]+|tx_valid|tx_last|rx_credit|tdo)$} [$inst getName] -> port]} continue
    set iterm [$inst findITerm c2p]
    set box [$iterm getBBox]
    set net [[$iterm getNet] getName]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $edge_margin), [$core xMax] - $edge_margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $edge_margin), [$core yMax] - $edge_margin)}]
    insert_buffer -buffer_cell $pad_buffer -net $net -location [list [microns $x] [microns $y]] \
        -buffer_name ${port}_pad_buffer -net_name ${port}_pad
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
