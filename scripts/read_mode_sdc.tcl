# ==============================================================================
# read_mode_sdc.tcl    Written mode constraints read against the netlist
# ==============================================================================

source scripts/view_libraries.tcl

set views_dir $::env(VIEWS_DIR)

source scripts/results.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_kit_liberty slow
read_verilog [file join $views_dir camden.v]
link_design camden

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Clocks of each mode, as the specification lists them
set mode_clocks {
    func    {clk_core clk_link tck}
    mbist   {clk_core clk_link tck}
    shift   {tck}
    capture {tck}
}

# A name that matches nothing only warns in OpenSTA, so the messages of each
# read are caught, counted and then printed for the log.
dict for {mode clocks} $mode_clocks {
    set_mode $mode
    sta::redirect_string_begin
    read_sdc [file join $views_dir camden_$mode.sdc]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages

    set warnings [regexp -all -line {^Warning} $messages]
    set first    ""
    regexp -line {^Warning.*$} $messages first
    result [expr {$warnings == 0}] "camden_$mode.sdc: $warnings warnings[expr {$warnings ? ", first: $first" : ""}]"

    set found [lsort [lmap clock [all_clocks] { get_name $clock }]]
    result [expr {$found eq [lsort $clocks]}] "camden_$mode.sdc clocks: [join $found]"
}

puts "read_mode_sdc: $failures failed"
exit [expr {$failures > 0}]
