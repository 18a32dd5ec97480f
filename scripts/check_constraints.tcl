# ==============================================================================
# check_constraints.tcl    One mode's SDC on the placed design
# ==============================================================================

source flow/settings.tcl

set mode $::env(MODE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_db 8_place]}]

read_db $database
read_timing_libraries
read_sdc constraints/$mode.sdc

# Every endpoint constrained, every register clocked, no loop or unset input.
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops \
    -generated_clocks -multiple_clock]
if {!$clean} {
    puts "check_constraints: $mode is not fully constrained"
    exit 1
}
puts "check_constraints: $mode clean"
