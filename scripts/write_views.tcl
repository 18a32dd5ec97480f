# ==============================================================================
# write_views.tcl    Abstract LEF and netlists of the finished chip
# ==============================================================================

source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)

read_db [file join $flow_dir final.odb]

write_abstract_lef [file join $views_dir camden.lef]

write_verilog [file join $views_dir camden.v]
write_verilog -include_pwr_gnd [file join $views_dir camden_power.v]
