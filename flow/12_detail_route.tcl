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

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
route_with_antenna_repair [file join $flow_dir reports 12_drc.rpt]

check_antennas -report_file [file join $flow_dir reports 12_antennas.rpt]

write_db [stage_db 12_detail_route]
