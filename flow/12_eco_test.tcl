# ==============================================================================
# 12_eco_test.tcl    Test-mode hold ECO on the routed chip
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 12_eco]
read_timing_libraries
set ::clock_tree_built 1
read_sdc constraints/scan.sdc
set_propagated_clock [all_clocks]
read_parasitic_settings

routing_settings
set_dont_use [get_lib_cells $repair_dont_use]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Test-mode hold was repaired before global route on placement parasitics,
# and the routed trees moved it (run 10: -0.282 ns at 59 scan endpoints at
# the fast corner). It is repaired again here on the extraction of the
# functional ECO, with scan_en free, so that shift and capture are covered.
remove_fillers
set before [net_signatures]

# The incremental route comes first, or the estimate is refused (EST-0104).
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs [file join $flow_dir 12_eco.spef]
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# With scan_en held low the functional ECO's electrical repair skips nets
# that only scan inputs load (run 13: a lockup latch at 360 fF against
# 300), so it runs again here with scan_en free.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

# Hold repair gives up on a scan input fed straight from a register output
# (run 12: step_count[3]/SCD left at -0.118 ns with margins of 0.05 and 0.1),
# so each scan input still under the margin gets a delay cell of its own.
# Shift setup on these pins has over 40 ns to spare.
set index 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SCD"} continue
    insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $pin \
        -buffer_name scan_delay_$index -net_name scan_delay_net_$index
    incr index
}
puts "scan input delay cells $index"
buffer_slew_drivers eco_test
buffer_capacitance_drivers eco_test 0.9
route_eco_changes $before 12_eco_test

write_db [stage_db 12_eco_test]
