# ==============================================================================
# write_timing_model.tcl    Liberty model of the chip at one corner
# ==============================================================================

source flow/settings.tcl
source scripts/view_libraries.tcl

set corner     $::env(CORNER)
set parasitics $::env(PARASITICS)
set views_dir  $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------

# Only this corner's libraries are loaded. With several corners in one session
# the fast model was written with the slow clock-to-output delays.
read_kit_lefs
read_kit_liberty $corner

# The model is built from the written netlist, not from the database. The
# clock tree builder names its copies of four clock gates and of the link
# clock mux with the hierarchy divider at the top level, and read against the
# hierarchical database the SPEF lost the parasitics on those five cells.
read_verilog [file join $views_dir camden.v]
link_design camden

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
# Model
# ------------------------------------------------------------------------------

read_spef $parasitics

write_timing_model -library_name camden_$corner -cell_name camden \
    [file join $views_dir camden_$corner.lib]
