# ==============================================================================
# 6_global_place.tcl    Global placement of the standard cells
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 5_pdn]
read_timing_libraries
read_sdc constraints/func.sdc
read_parasitic_settings

set_routing_layers -signal [join $signal_layers -]

# Timing-driven placement keeps the lane multiplier nets short. Without it the
# multipliers lost 2 ns between placement and global route.
global_placement -density 0.60 -routability_driven -timing_driven -pad_left 1 -pad_right 1

write_db [stage_db 6_global_place]
