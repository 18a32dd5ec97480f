# ==============================================================================
# 3_test.tcl    Test-mode hold repair with the kit's Liberty
# ==============================================================================

source eco/settings.tcl

set before [open_routed_stage [stage_db 2_timing] constraints/scan.sdc [file join $flow_dir 2_timing.spef]]
report_tns -min -digits 3

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Shift and capture are covered with scan_en free, as in the release's
# test-mode stage, and to the functional stage's hold margin.
set eco_hold_margin 0.08

repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
buffer_slew_drivers eco_test
buffer_capacitance_drivers eco_test 0.9
report_worst_slack -min -digits 3
route_eco_changes $before 3_test

write_db [stage_db 3_test]
