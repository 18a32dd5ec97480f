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

# The kit's OpenRCX rules come at minimum, nominal and maximum interconnect,
# which go with the fast, typical and slow corners.
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
define_process_corner -ext_model_index 0 X

# write_spef logs only a note when there is nothing to write, so every file is
# checked for nets.
foreach {corner rules} {slow max typ nom fast min} {
    extract_parasitics -ext_model_file $rules_dir/ihp-sg13g2.$rules.magic.rules
    set spef [file join $views_dir camden_$corner.spef]
    file delete $spef
    write_spef $spef
    if {![file exists $spef] || [catch {exec grep -c {^\*D_NET} $spef} nets]} {
        puts "write_spef: FAIL $spef holds no nets"
        exit 1
    }
    puts "write_spef: $spef with $nets nets, $rules interconnect"
}
