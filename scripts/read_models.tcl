# ==============================================================================
# read_models.tcl    Liberty model of one corner read back
# ==============================================================================

source scripts/view_libraries.tcl

set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set library   camden_$corner

source scripts/results.tcl

# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

read_kit_liberty $corner
read_verilog [file join $views_dir camden.v]
link_design camden

set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}

# ------------------------------------------------------------------------------
# Pins and arcs
# ------------------------------------------------------------------------------

# The models are written in mode func, where case analysis holds scan_en at 0,
# so scan_en is the one pin without an arc.
set untimed_allowed {scan_en}

read_liberty [file join $views_dir $library.lib]
set cell [get_lib_cells -quiet $library/camden]
result [llength $cell] "$library.lib holds the cell camden"
if {[llength $cell] == 0} {
    puts "read_models: $corner, $failures failed"
    exit 1
}

set pins [dict create]
foreach pin [get_lib_pins $library/camden/*] {
    if {![$pin is_bus]} {
        dict set pins [get_name $pin] [sta::liberty_port_direction $pin]
    }
}
set unmatched {}
dict for {name direction} $ports {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
        lappend unmatched $name
    }
}
result [expr {[dict size $pins] == [dict size $ports] && [llength $unmatched] == 0}] \
    "$library: [dict size $pins] pins for [dict size $ports] netlist ports, [llength $unmatched] unmatched[named $unmatched]"

set arc_sets 0
set arcs     0
set timed    [dict create]
foreach arc_set [[lindex $cell 0] timing_arc_sets] {
    incr arc_sets
    incr arcs [llength [$arc_set timing_arcs]]
    dict set timed [get_name [$arc_set to]] 1
}
set untimed {}
foreach name [dict keys $pins] {
    if {![dict exists $timed $name]} { lappend untimed $name }
}
result [expr {$untimed eq $untimed_allowed}] \
    "$library: $arc_sets arc sets with $arcs arcs, pins without an arc: [join $untimed]"

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------

# The model is placed in a wrapper by make_instance, which takes the Liberty
# cell and not the netlist's module of the same name. OpenSTA mixes up models
# of one cell name read into one session (the slow instance was timed with the
# fast tables), so every corner is read in a session of its own.
set wrapper [file tempfile wrapper_file camden_model.v]
puts $wrapper "// Written by read_models.tcl"
puts $wrapper "module model_top (clk_link, tx_valid);"
puts $wrapper "  input clk_link;"
puts $wrapper "  output tx_valid;"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
file delete $wrapper_file
link_design model_top

make_instance model [lindex $cell 0]
connect_pin clk_link model/clk_link
connect_pin tx_valid model/tx_valid

# The model's own clock insertion delay counts only on a propagated clock.
create_clock -name clk_link -period 24.801 [get_ports clk_link]
set_propagated_clock [all_clocks]

# Every output drives the board load of 10 pF.
set_load 10.0 [all_outputs]
set_output_delay 0.0 -clock clk_link [all_outputs]

set path_end [find_timing_paths -path_delay max -rise_to [get_ports tx_valid]]
result [llength $path_end] "$library: path from clk_link to tx_valid"
if {[llength $path_end]} {
    set delay [get_property [lindex [get_property $path_end points] end] arrival]
    puts [format "note  %s clock to output %.3f ns, clk_link to tx_valid rising into 10 pF" $library $delay]
}

puts "read_models: $corner, $failures failed"
exit [expr {$failures > 0}]
