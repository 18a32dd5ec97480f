# ==============================================================================
# 3_timing.tcl    Setup and hold repair with the kit's Liberty
# ==============================================================================

source eco/settings.tcl

set before [open_routed_stage [stage_db 2_test] constraints/func.sdc [file join $flow_dir 2_test.spef]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The ECO's aims are +0.100 ns of setup at the slow corner and +0.030 ns of
# hold at the fast corner. The repair works to wider margins, because the
# route that follows moves the paths it touches by a few tens of
# picoseconds (release 1.2: hold +0.036 ns after a repair to 0.05). The
# electrical repair is left to the buffers beside slow and loaded drivers,
# as in the test-mode stage, since it counts antenna diodes as fanout.
set eco_setup_margin 0.15
set eco_hold_margin  0.08

# The global router refuses to join a removed buffer's nets on a chip that
# an earlier ECO stage has routed (GRT-0703), so the setup repair keeps
# every buffer.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
buffer_slew_drivers eco_timing
buffer_capacitance_drivers eco_timing 0.9
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
route_eco_changes $before 3_timing

write_db [stage_db 3_timing]
