# ==============================================================================
# 10_test_hold.tcl    Hold repair in test mode after the trees
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 10_cts]
read_timing_libraries
set ::clock_tree_built 1
read_sdc constraints/scan.sdc
set_propagated_clock [all_clocks]
read_parasitic_settings

set_routing_layers -signal [join $signal_layers -]
set_dont_use [get_lib_cells $repair_dont_use]

# ------------------------------------------------------------------------------
# TAP clock delay
# ------------------------------------------------------------------------------

# In shift and capture the link pads are timed against tck at the link port
# registers, which tck reaches through the clk_link pad's mux and the port
# tree, and tdi, tms and tdo at the TAP registers beside the tck pad (2.70 ns
# apart at the slow corner in run 08, against 1.5). The TAP tree gets a chain
# of buffers at its root until its registers arrive within tap_clock_offset
# of the port registers' mean. The TAP is not delayed the whole way, because
# tdo leaves on the falling edge of tck and has only 10 ns of the half period
# for the clock, the register and the pad (1.32 ns over with the TAP at the
# port registers' mean).
source flow/clock_report.tcl
estimate_parasitics -placement

proc tap_only {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {![string match u_core/u_jtag_tap/* [$inst getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Rising arrivals of the registers that take the rising edge of tck
proc mean_arrival {iterms} {
    set values {}
    foreach iterm $iterms {
        set arrival [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
        if {$arrival < 10.0} { lappend values $arrival }
    }
    return [lindex [spread $values] 0]
}

set tap_clocks {}
foreach inst [[block] getInsts] {
    if {![string match u_core/u_jtag_tap/* [$inst getName]]} continue
    if {[$inst findITerm CLK] ne "NULL"} { lappend tap_clocks [$inst findITerm CLK] }
}
set port_clocks [lmap cell [link_port_register_cells] {$cell findITerm CLK}]

set tap_net [[lindex $tap_clocks 0] getNet]
while {1} {
    set input [[[$tap_net getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL" || ![tap_only [$input getNet]]} break
    set tap_net [$input getNet]
}
set tap_root [$tap_net getFirstOutput]
set root_input [[$tap_root getInst] findITerm A]
lassign [[$tap_root getInst] getLocation] root_x root_y

set tap_chain 0
set stage_delay 0.1
for {set round 0} {$round < 4} {incr round} {
    set port_mean [mean_arrival $port_clocks]
    set tap_mean  [mean_arrival $tap_clocks]
    set missing [expr {$port_mean - $tap_clock_offset - $tap_mean}]
    puts [format "TAP registers %.3f ns, link port registers %.3f ns at the slow corner, %d chain buffers" \
        $tap_mean $port_mean $tap_chain]
    if {$missing < $stage_delay} break
    set stages [expr {max(1, int(round($missing / $stage_delay)))}]
    if {$round == 0} { set stages [expr {min($stages, 4)}] }
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $tap_delay_buffer] \
            tap_clock_delay_$tap_chain]
        $buffer setLocation $root_x $root_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create [block] tap_clock_delay_${tap_chain}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$root_input getNet]
        [$buffer findITerm X] connect $net
        $root_input disconnect
        $root_input connect $net
        incr tap_chain
    }
    detailed_placement
    estimate_parasitics -placement
    set stage_delay [expr {max(0.02, ([mean_arrival $tap_clocks] - $tap_mean) / $stages)}]
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# In test mode tck runs the core, link and TAP trees, which were never
# balanced against each other, and scan data paths join branches of each
# tree. Run 07 missed hold in shift mode at 495 to 949 endpoints, by up to
# 2.07 ns. Both scan and capture paths are repaired here, with scan_en free.
estimate_parasitics -placement
repair_timing -hold -hold_margin $test_hold_margin -max_buffer_percent 10

detailed_placement
check_placement -verbose
global_connect

write_db [stage_db 10_test_hold]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 3
