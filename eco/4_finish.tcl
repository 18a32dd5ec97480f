# ==============================================================================
# 4_finish.tcl    ECO database, DEF, netlist and timing
# ==============================================================================

source eco/settings.tcl

read_db [stage_db 3_timing]
read_timing_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first.
write_db      [stage_db 4_finish]
write_db      [file join $flow_dir final.odb]
write_def     [file join $flow_dir final.def]
write_verilog [file join $flow_dir final.v]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $flow_dir final.spef]
write_corner_spefs [file join $flow_dir final.spef]
read_corner_spefs [file join $flow_dir final.spef]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

source flow/report_timing.tcl
source flow/clock_report.tcl
report_clock_slacks [file join $flow_dir 4_finish_timing.txt]
report_clock_tree   [file join $flow_dir 4_finish_clocks.txt]
set crossings [register_crossing_nets]
puts "clock nets with a register across an SRAM [llength $crossings]: [lmap net $crossings {$net getName}]"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > [file join $flow_dir reports 4_setup_paths.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > [file join $flow_dir reports 4_hold_paths.rpt]
