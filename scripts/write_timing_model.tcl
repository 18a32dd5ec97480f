# ==============================================================================
# write_timing_model.tcl    Liberty model of the chip at one corner
# ==============================================================================

source flow/settings.tcl

set corner     $::env(CORNER)
set parasitics $::env(PARASITICS)
set views_dir  $::env(VIEWS_DIR)

read_db [file join $flow_dir final.odb]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Only this corner's libraries are loaded. With several corners in one session
# the fast model was written with the slow clock-to-output delays.
set corner_libraries {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $corner] cell_corner pad_corner sram_corner

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The board driver of the func constraints is kept out of the model, because
# the board that uses the model brings its own. set_driving_cell is stubbed
# while the SDC is read and restored afterwards.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# PARASITICS names the corner's SPEF. The word global_route instead estimates
# wires from the routing guides, for early models before detailed routing.
if {$parasitics eq "global_route"} {
    read_parasitic_settings
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name camden_$corner -cell_name camden \
    [file join $views_dir camden_$corner.lib]
