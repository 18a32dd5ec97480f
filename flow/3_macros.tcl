# ==============================================================================
# 3_macros.tcl    SRAM rows, halos and routing blockages
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 2_floorplan]

set core     [[block] getCoreArea]
set core_x0  [microns [$core xMin]]
set core_y0  [microns [$core yMin]]
set core_x1  [microns [$core xMax]]
set core_y1  [microns [$core yMax]]
set row_step 3.78
set site_step 0.48

proc snap {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# ------------------------------------------------------------------------------
# Row heights and bands
# ------------------------------------------------------------------------------

set heights {}
foreach {row names orient} $macro_rows {
    set master [[[block] findInst [lindex $names 0]] getMaster]
    dict set heights $row [microns [$master getHeight]]
}
set rows_height [tcl::mathop::+ {*}[dict values $heights]]
set band_total  [expr {$core_y1 - $core_y0 - $rows_height}]
set share_total [tcl::mathop::+ {*}[dict values $band_shares]]
foreach {band share} $band_shares {
    set band_height($band) [expr {$band_total * $share / $share_total}]
    puts [format "band %-6s %7.1f um" $band $band_height($band)]
}

# The hist row sits on the south edge of the core and the delay row on the
# north edge. The snapshot rows close the south band and open the north band.
set row_y(hist)  $core_y0
set row_y(lower) [expr {$core_y0 + [dict get $heights hist] + $band_height(south)}]
set row_y(delay) [expr {$core_y1 - [dict get $heights delay]}]
set row_y(upper) [expr {$row_y(delay) - $band_height(north) - [dict get $heights upper]}]

# ------------------------------------------------------------------------------
# Row placement
# ------------------------------------------------------------------------------

# The link receiver keeps the south-west corner between the west pads and the
# last south receive pad, so the hist row starts east of that pad.
set corner_pad [[block] findInst u_pad_rx_data_4]
set hist_x [expr {[microns [[$corner_pad getBBox] xMax]] + $macro_halo}]

foreach {row names orient} $macro_rows {
    set widths {}
    foreach name $names {
        lappend widths [microns [[[[block] findInst $name] getMaster] getWidth]]
    }
    set row_width [expr {[tcl::mathop::+ {*}$widths] + $macro_gap * ([llength $names] - 1)}]
    if {$row eq "hist"} {
        set x [expr {max($core_x0, $hist_x)}]
    } else {
        set x [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2}]
    }
    if {$x + $row_width > $core_x1} {
        error "macro row $row ([format %.1f $row_width] um) does not fit in the core"
    }
    set y [snap $row_y($row) $core_y0 $row_step]
    foreach name $names width $widths {
        set x [snap $x $core_x0 $site_step]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        puts [format "%-26s %-2s at %8.2f %8.2f" $name $orient $x $y]
        set x [expr {$x + $width + $macro_gap}]
    }
}

# ------------------------------------------------------------------------------
# Halos and blockages
# ------------------------------------------------------------------------------

# Rows under each macro and its halo are cut, so no cell is placed there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row piece narrower than the TopMetal1 strap pitch can miss every strap.
# The 20 um pieces between the two SRAMs of a row did, for a 2,062 um core.
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $core_strap_pitch} {
        odb::dbRow_destroy $row
    }
}

# Only Metal5 carries signals over the SRAMs.
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name $macro_blocked {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create [block] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

write_db [stage_db 3_macros]
