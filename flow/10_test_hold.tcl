# ==============================================================================
# 10_test_hold.tcl    Hold repair in test mode after the trees
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 10_cts]
read_timing_libraries
set ::clock_tree_built 1
read_sdc constraints/scan.sdc
set_propagated_clock [all_clocks]
read_parasitic_settings

set_routing_layers -signal [join $signal_layers -]
set_dont_use [get_lib_cells $repair_dont_use]

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# In test mode tck runs the core, link and TAP trees, which were never
# balanced against each other, and scan data paths join branches of each
# tree. Run 07 missed hold in shift mode at 495 to 949 endpoints, by up to
# 2.07 ns. Both scan and capture paths are repaired here, with scan_en free.
estimate_parasitics -placement
repair_timing -hold -hold_margin $test_hold_margin -max_buffer_percent 10

detailed_placement
check_placement -verbose
global_connect

write_db [stage_db 10_test_hold]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 3
