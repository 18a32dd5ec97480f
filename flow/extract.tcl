# ==============================================================================
# extract.tcl    OpenRCX parasitics of a routed stage
# ==============================================================================

source flow/settings.tcl

# Extraction drops the router's patch wires from the database in memory, so
# it runs in a session of its own and only the SPEF is kept.
set stage $::env(EXTRACT_STAGE)
read_db [stage_db $stage]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $flow_dir $stage.spef]
write_corner_spefs [file join $flow_dir $stage.spef]
