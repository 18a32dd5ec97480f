# ==============================================================================
# 2_test.tcl    Late leaf copies and test-mode hold repair
# ==============================================================================

source eco/settings.tcl

set before [open_routed_stage [stage_db 1_clock] constraints/scan.sdc [file join $flow_dir 1_clock.spef]]
report_tns -min -digits 3

# ------------------------------------------------------------------------------
# Leaf copies on the extraction
# ------------------------------------------------------------------------------

# The clock stage judges its leaf copies on wire estimates for the nets that
# it changes, so its route can leave a clock pin over the limit (run 21:
# u_dly1's clock pin at 165 ps). Pins over 145 ps on its extraction get a
# copy of their leaf too. The clock trees are the same in every mode, and
# they are final after this stage, so the functional repair that follows
# works on their extracted wires.
copy_far_leaves 0.145 eco_leaf_late
estimate_parasitics -placement
read_corner_spefs [file join $flow_dir 1_clock.spef]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Shift and capture are covered with scan_en free, as in the release's
# test-mode stage. The electrical repair of that stage is not run again,
# because it counts antenna diodes as fanout: on run 21 it split a net that
# the route had given three diodes, and its buf_2 cost a lane sequencer
# path 0.87 ns. The release's test-mode stage has already repaired every
# net that only scan inputs load, and the buffers below cover what the ECO
# adds.
set eco_hold_margin 0.08

repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
buffer_slew_drivers eco_test
buffer_capacitance_drivers eco_test 0.9
report_worst_slack -min -digits 3
route_eco_changes $before 2_test

write_db [stage_db 2_test]
