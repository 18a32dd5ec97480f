# ==============================================================================
# 9_repair_timing.tcl    Setup repair on the placed design
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 8_place]
read_timing_libraries
read_sdc constraints/func.sdc
read_parasitic_settings

set_routing_layers -signal [join $signal_layers -]
set_dont_use [get_lib_cells $repair_dont_use]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 20

detailed_placement
check_placement -verbose
global_connect

write_db [stage_db 9_repair_timing]

estimate_parasitics -placement
source flow/report_timing.tcl
report_clock_slacks [file join $flow_dir 9_repair_timing_timing.txt]
