# ==============================================================================
# 6_global_place.tcl    Global placement of the standard cells
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 5_pdn]
read_timing_libraries
read_sdc constraints/func.sdc
read_parasitic_settings

# The timing-driven passes repair too, and without this they built 5,007
# of the barred buf_1 into fanout trees (run 11), such as a chain of nine on
# the weight bank's read select.
set_dont_use [get_lib_cells $repair_dont_use]
set_routing_layers -signal [join $signal_layers -]

# ------------------------------------------------------------------------------
# Lane fences
# ------------------------------------------------------------------------------

# Left free, the placer split training lanes across the snapshot rows (run
# 08: 1,535 cells of lane 1 north of the upper row), and their product nets
# ran round the SRAMs with up to 318 fF each. Fenced as one block into the
# channel, the lanes were pulled flat along the SRAM pin edges instead (lane
# 2 730 um wide and 163 um tall, -4.6 ns at placement). Each lane therefore
# gets a fence of its own, sized from its cell area, in one row across the
# middle of the channel in lane order, so that samples shift between
# neighbours. The fences hold for global placement only and are removed
# afterwards, so that repair and clock buffers legalize where they are
# inserted.
set channel_bottom 0
set channel_top    0
foreach name {u_core/u_snap2/u_macro u_core/u_snap0/u_macro} {
    set box [[[block] findInst $name] getBBox]
    if {[string match *snap2* $name]} {
        set channel_bottom [expr {[$box yMax] + [dbu $macro_halo]}]
    } else {
        set channel_top [expr {[$box yMin] - [dbu $macro_halo]}]
    }
}

set lane_cells [dict create]
set lane_area  [dict create]
foreach inst [[block] getInsts] {
    if {![regexp {^u_core/u_lane_seq/u_array/g_lane\\\[([0-9]+)\\\]} [$inst getName] -> lane]} continue
    set master [$inst getMaster]
    dict lappend lane_cells $lane $inst
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set lane_area $lane [expr {([dict exists $lane_area $lane] ? [dict get $lane_area $lane] : 0.0) + $area}]
}

set core [[block] getCoreArea]
set row_height [dbu $lane_row_height]
set row_bottom [expr {($channel_bottom + $channel_top - $row_height) / 2}]
set total_width 0.0
dict for {lane area} $lane_area {
    set total_width [expr {$total_width + $area / $lane_density / $lane_row_height}]
}
set x [expr {([$core xMin] + [$core xMax]) / 2 - [dbu [expr {$total_width / 2}]]}]
if {$x < [$core xMin]} { error "lane row [format %.0f $total_width] um wider than the core" }

set fences {}
foreach lane [lsort -integer [dict keys $lane_area]] {
    set width [dbu [expr {[dict get $lane_area $lane] / $lane_density / $lane_row_height}]]
    set fence [odb::dbRegion_create [block] lane_$lane]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence $x $row_bottom [expr {$x + $width}] [expr {$row_bottom + $row_height}]
    set group [odb::dbGroup_create $fence lane_$lane]
    foreach inst [dict get $lane_cells $lane] { $group addInst $inst }
    lappend fences $group $fence
    puts [format "lane %d fence %.0f um wide at x %.0f, %d cells" $lane [microns $width] [microns $x] \
        [llength [dict get $lane_cells $lane]]]
    set x [expr {$x + $width}]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Timing-driven placement keeps the lane multiplier nets short. Without it the
# multipliers lost 2 ns between placement and global route.
global_placement -density 0.60 -routability_driven -timing_driven -pad_left 1 -pad_right 1

foreach {group fence} $fences {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $fence
}

write_db [stage_db 6_global_place]
