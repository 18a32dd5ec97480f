# ==============================================================================
# 12_detail_route.tcl    Filler cells and detailed routing
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 11_global_route]
file mkdir [file join $flow_dir reports]

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set drc_file [file join $flow_dir reports 12_drc.rpt]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
    -droute_end_iter      $route_end_iteration \
    -output_drc           $drc_file \
    -save_guide_updates \
    -verbose 1

# Every marker in the report starts with its rule.
set markers 0
if {[file exists $drc_file]} {
    set channel [open $drc_file]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
}
puts "DRC markers $markers"

check_antennas -report_file [file join $flow_dir reports 12_antennas.rpt]

write_db [stage_db 12_detail_route]
