# ==============================================================================
# 8_place.tcl    Electrical repair and detailed placement
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 7_scan_chains]
read_timing_libraries
read_sdc constraints/func.sdc
read_parasitic_settings

set_routing_layers -signal [join $signal_layers -]
set_dont_use [get_lib_cells $repair_dont_use]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db [stage_db 8_place]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report_timing.tcl
report_clock_slacks [file join $flow_dir 8_place_timing.txt]
