# ==============================================================================
# read_power_netlist.tcl    Netlist with supply pins read back
# ==============================================================================

source flow/settings.tcl
source scripts/view_libraries.tcl

set views_dir $::env(VIEWS_DIR)

source scripts/results.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# This netlist serves connectivity alone, and the kit's Liberty has no supply
# pins, so it is read against the LEFs and the notes on cells without Liberty
# are suppressed.
suppress_message ORD 2011

read_kit_lefs
read_lef [file join $views_dir camden.lef]
read_verilog [file join $views_dir camden_power.v]
link_design camden

# ------------------------------------------------------------------------------
# Ports against the abstract
# ------------------------------------------------------------------------------

set abstract [[ord::get_db] findMaster camden]
set pins {}
foreach mterm [$abstract getMTerms] {
    lappend pins [$mterm getName]
}
set ports {}
foreach bterm [[block] getBTerms] {
    lappend ports [$bterm getName]
}
result [expr {[lsort $ports] eq [lsort $pins]}] \
    "camden_power.v has [llength $ports] ports for the [llength $pins] pins of camden.lef"

# Supply nets that reach cell pins
set supplies {}
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[block] findNet [$mterm getName]]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        lappend supplies [$mterm getName]
    }
}
result [expr {[llength $supplies] == 4}] "supply nets with cell pins: [lsort $supplies]"
puts "note  [llength [[block] getInsts]] instances"

puts "read_power_netlist: $failures failed"
exit [expr {$failures > 0}]
