# ==============================================================================
# 12_eco.tcl    Timing ECO on the routed chip
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 12_detail_route]
read_timing_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitic_settings

routing_settings
set_dont_use [get_lib_cells $repair_dont_use]
file mkdir [file join $flow_dir reports]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Global-route parasitics read the lane products 0.4 ns worse than the
# extracted wires, so the repair works from the extraction of the routed
# chip. Nets that the repair adds or changes are estimated from placement,
# since without an estimate they are timed with no wire at all (run 10).
remove_fillers
set before [net_signatures]

# The incremental route comes first, or the estimate is refused (EST-0104).
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs [file join $flow_dir 12_detail_route.spef]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Clock pins far from their leaf
# ------------------------------------------------------------------------------

# The link tree's register tree ended on one buf_8 with its registers 1,560
# um apart, and a lockup latch's clock pin saw 224 ps at the typical corner
# against the sign-off's 150 (run 19). The register clock pins of a clock net
# that see more than 220 ps at the slow corner, which is 150 ps at the
# typical corner by release 1.1's worst pins, are grouped by place, and each
# group gets a buf_8 among its pins, fed from the net, that takes them.
#
# That ratio holds where the driver's cell sets the slew. Two link FIFO
# synchronizer pins 1,220 um from their tree buffer saw 208 ps at the slow
# corner and 166 ps at the typical one (run 23), because the wire sets it. Pins
# farther than 800 um from their net's driver therefore get a leaf as well.
set far_slew  0.22
set far_wire  [dbu 800.0]
set far_reach [dbu 150.0]
set far_nets [dict create]
set slow_nets [dict create]
set slow_drivers [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set wire 0
    set driver_inst NULL
    foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set wire [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set driver_inst [$driver getInst]
    }
    if {$slew <= $far_slew && $wire <= $far_wire} continue
    if {$wire <= $far_wire && $driver_inst ne "NULL"
        && [[$driver_inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        dict set slow_drivers [[$iterm getNet] getName] $driver_inst
        dict lappend slow_nets [[$iterm getNet] getName] $iterm
        continue
    }
    dict lappend far_nets [[$iterm getNet] getName] $iterm
}

set index 0
dict for {net_name iterms} $far_nets {
    set groups {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set placed 0
        for {set group 0} {$group < [llength $groups]} {incr group} {
            lassign [lindex $groups $group 0] first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $far_reach} {
                lset groups $group 1 [list {*}[lindex $groups $group 1] $iterm]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list [list $x $y] [list $iterm]] }
    }
    foreach group $groups {
        set members [lindex $group 1]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [microns [expr {$sum_x / [llength $members]}]]
        set y [microns [expr {$sum_y / [llength $members]}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -location [list $x $y] \
            -load_pins [lmap iterm $members {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
            -buffer_name eco_clock_leaf_$index -net_name eco_clock_leaf_${index}_clock
        puts "clock leaf eco_clock_leaf_$index on $net_name takes [llength $members] pins"
        incr index
    }
}
puts "clock leaves for far pins $index on [dict size $far_nets] nets"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20

buffer_slew_drivers eco

repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

# A leaf added a stage to pins that were slow only because a small buffer
# drove them, and two such pins behind a padding buffer became the latest of
# the tree by 0.1 ns (run 23). Such a driver is made a buf_8 instead. The
# timer refuses every later edit once a cell under the extracted parasitics
# has changed (EST-0104), so the swap comes after the repairs.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
dict for {net_name driver_inst} $slow_drivers {
    set old_master [[$driver_inst getMaster] getName]
    $driver_inst swapMaster $leaf_master
    puts "clock driver [$driver_inst getName] on $net_name from $old_master to sg13g2_buf_8, [llength [dict get $slow_nets $net_name]] pins"
}

route_eco_changes $before 12_eco

write_db [stage_db 12_eco]
