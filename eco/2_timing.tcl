# ==============================================================================
# 2_timing.tcl    Setup and hold repair with the kit's Liberty
# ==============================================================================

source eco/settings.tcl

set before [open_routed_stage [stage_db 1_clock] constraints/func.sdc [file join $flow_dir 1_clock.spef]]

# ------------------------------------------------------------------------------
# Leaf copies on the extraction
# ------------------------------------------------------------------------------

# The clock stage judges its leaf copies on wire estimates for the nets that
# it changes, so its route can leave a clock pin over the limit. Pins over
# 145 ps on its extraction get a copy of their leaf too.
copy_far_leaves 0.145 eco_leaf_late
estimate_parasitics -placement
read_corner_spefs [file join $flow_dir 1_clock.spef]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The ECO's aims are +0.100 ns of setup at the slow corner and +0.030 ns of
# hold at the fast corner. The repair works to wider margins, because the
# route that follows moves the paths it touches by a few tens of
# picoseconds (release 1.2: hold +0.036 ns after a repair to 0.05).
set eco_setup_margin 0.15
set eco_hold_margin  0.08

repair_design -slew_margin 20 -cap_margin 20
buffer_slew_drivers eco_timing
# The global router refuses to join a removed buffer's nets on a chip that
# an earlier ECO stage has routed (GRT-0703), so the setup repair keeps
# every buffer.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
route_eco_changes $before 2_timing

write_db [stage_db 2_timing]
