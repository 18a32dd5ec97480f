# ==============================================================================
# 2_floorplan.tcl    Die, core, rows, tracks and pad ring
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 1_synth]
read_timing_libraries

# ------------------------------------------------------------------------------
# Synthesis buffers
# ------------------------------------------------------------------------------

# The scan output buffers carry the chain ends later and must survive.
set_dont_touch [get_cells u_scan_out_*]
remove_buffers
unset_dont_touch [get_cells u_scan_out_*]

# ------------------------------------------------------------------------------
# Core size from cell and macro area
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
set tie_extra  0.0
set swap [dict create {*}$scan_swap]
set swap_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { dict set swap_masters [$master getName] $master }
}
proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![$master isCore]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $swap [$master getName]]} {
        set scan [dict get $swap_masters [dict get $swap [$master getName]]]
        set scan_extra [expr {$scan_extra + [master_area $scan] - $area}]
    }

    # Placement gives every tied pin a tie cell of its own.
    if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        set tie_extra [expr {$tie_extra + max(0, $loads - 1) * $area}]
    }
}

set placed_estimate [expr {($cell_area + $scan_extra + $tie_extra) * $repair_allowance}]
set core_needed [expr {($placed_estimate + $macro_area) / $utilization}]
if {$core_side_fixed eq ""} {
    set core_side [expr {sqrt($core_needed)}]
} else {
    set core_side $core_side_fixed
}

# Round the die up to whole microns and centre the core in it.
set die_side   [expr {ceil($core_side + 2 * ($ring_depth + $core_margin))}]
set core_start [expr {$ring_depth + $core_margin}]
set core_end   [expr {$die_side - $core_start}]

puts [format "cell area          %12.1f um2" $cell_area]
puts [format "scan flop increase %12.1f um2" $scan_extra]
puts [format "tie cell increase  %12.1f um2" $tie_extra]
puts [format "placed estimate    %12.1f um2" $placed_estimate]
puts [format "macro area         %12.1f um2" $macro_area]
puts [format "core needed        %12.1f um2 at %.0f%%" $core_needed [expr {100 * $utilization}]]
puts [format "core side          %12.1f um" [expr {$core_end - $core_start}]]
puts [format "die side           %12.1f um" $die_side]

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_start $core_start $core_end $core_end] \
    -site      CoreSite

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Metal1 to Metal5 tracks on the cell grid, which the platform's pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1         -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site   IOLibSite \
    -corner_site     IOLibCSite \
    -offset          [expr {$bondpad_size + $sealring_offset}]

foreach {side row} {south IO_SOUTH west IO_WEST east IO_EAST north IO_NORTH} {
    set names {}
    foreach pad $pads($side) { lappend names u_pad_$pad }
    place_pads -row $row {*}$names
}

place_corners sg13g2_Corner

set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

global_connect

write_db [stage_db 2_floorplan]
