# ==============================================================================
# write_spef.tcl    OpenRCX extraction of the routed chip per corner
# ==============================================================================

source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)

read_db [file join $flow_dir final.odb]

# ------------------------------------------------------------------------------
# Routing present
# ------------------------------------------------------------------------------

# OpenRCX finds nothing to extract without detailed routing, so such a
# database is refused here.
set signal_nets 0
set routed_nets 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}
puts "write_spef: $routed_nets of $signal_nets signal nets carry detailed routing"
if {$routed_nets == 0} {
    puts "write_spef: FAIL no detailed routing in [file join $flow_dir final.odb]"
    exit 1
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit's pattern rules are the ones the sign-off extraction uses. Its
# min, nom and max Magic-derived rule files gave three times the wire
# capacitance on run 08 (2,679 pF against 953 pF), so they are not used.
# The pattern rules have one interconnect corner. The typical view is that
# extraction, and the slow and fast views scale its capacitance by the
# corner spread that the flow repairs against.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# write_spef logs only a note when there is nothing to write, so every file is
# checked for nets.
set typical [file join $views_dir camden_typ.spef]
file delete $typical
write_spef $typical
if {![file exists $typical]} {
    puts "write_spef: FAIL $typical was not written"
    exit 1
}
set channel [open $typical]
set text [read $channel]
close $channel
if {[string first "*C_UNIT 1 PF" $text] < 0} {
    puts "write_spef: FAIL $typical has no *C_UNIT 1 PF line"
    exit 1
}
foreach {corner scale} $wire_capacitance_scale {
    set channel [open [file join $views_dir camden_$corner.spef] w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
}

foreach corner {slow typ fast} {
    set spef [file join $views_dir camden_$corner.spef]
    if {[catch {exec grep -c {^\*D_NET} $spef} nets] || $nets == 0} {
        puts "write_spef: FAIL $spef holds no nets"
        exit 1
    }
    puts "write_spef: $spef with $nets nets"
}
