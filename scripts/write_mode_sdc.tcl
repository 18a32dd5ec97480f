# ==============================================================================
# write_mode_sdc.tcl    One mode's constraints as written by the timer
# ==============================================================================

source flow/settings.tcl

set mode      $::env(MODE)
set views_dir $::env(VIEWS_DIR)

read_db [file join $flow_dir final.odb]
read_timing_libraries
read_sdc constraints/$mode.sdc

write_sdc -no_timestamp [file join $views_dir camden_$mode.sdc]
