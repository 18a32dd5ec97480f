# ==============================================================================
# 12_detail_route.tcl    Filler cells and detailed routing
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 11_global_route]
file mkdir [file join $flow_dir reports]

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set drc_file [file join $flow_dir reports 12_drc.rpt]

# Every marker in the report starts with its rule.
proc drc_markers {file_name} {
    set markers 0
    if {[file exists $file_name]} {
        set channel [open $file_name]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr markers }
        }
        close $channel
    }
    return $markers
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
    -droute_end_iter      $route_end_iteration \
    -output_drc           $drc_file \
    -save_guide_updates \
    -verbose 1

puts "DRC markers [drc_markers $drc_file]"

# ------------------------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------------------------

# The routed wires break antenna rules that the global route did not show
# (60 nets in run 07). Diodes need free sites, so the fill comes out for
# each round and the router then mends only what changed.
for {set round 0} {$round < $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    remove_fillers
    repair_antennas $antenna_diode -iterations 1
    filler_placement $fill_cells
    global_connect
    detailed_route \
        -droute_end_iter      $route_end_iteration \
        -output_drc           $drc_file \
        -save_guide_updates \
        -verbose 1
}

puts "DRC markers after antenna repair [drc_markers $drc_file]"

check_antennas -report_file [file join $flow_dir reports 12_antennas.rpt]

write_db [stage_db 12_detail_route]
