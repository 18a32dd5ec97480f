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
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20

buffer_slew_drivers eco

repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
route_eco_changes $before 12_eco

write_db [stage_db 12_eco]
