# ==============================================================================
# report_units.tcl    Standard cells and area by unit
# ==============================================================================

source flow/settings.tcl

set database [expr {[info exists ::env(UNITS_DB)] ? $::env(UNITS_DB) : [stage_db 2_floorplan]}]
read_db $database

# A cell belongs to the unit instance under u_core, else to the top glue.
set count [dict create]
set area  [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set parts [split [$inst getName] /]
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        set unit [string range [lindex $parts 1] 2 end]
        if {[regexp {^(snap|dly|hist)[0-9]$} $unit]} { set unit "sram wrappers" }
    } elseif {[lindex $parts 0] eq "u_core"} {
        set unit "core glue"
    } else {
        set unit "top glue"
    }
    dict incr count $unit
    dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
    dict set area $unit [expr {[dict get $area $unit] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set total_count 0
set total_area 0.0
puts [format "%-16s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $count]] {
    puts [format "%-16s %8d %12.0f" $unit [dict get $count $unit] [dict get $area $unit]]
    incr total_count [dict get $count $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "%-16s %8d %12.0f" total $total_count $total_area]
