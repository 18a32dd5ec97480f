# ==============================================================================
# read_views.tcl    Chip LEF, netlist and one corner's SPEF read back
# ==============================================================================

source flow/settings.tcl
source scripts/view_libraries.tcl

set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set die_side  $::env(DIE_SIDE)
set spef      [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : [file join $views_dir camden_$corner.spef]}]

source scripts/results.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_kit_lefs
read_lef [file join $views_dir camden.lef]
read_kit_liberty $corner
read_verilog [file join $views_dir camden.v]
link_design camden

# ------------------------------------------------------------------------------
# Abstract against the netlist
# ------------------------------------------------------------------------------

set abstract [[ord::get_db] findMaster camden]
set width    [microns [$abstract getWidth]]
set height   [microns [$abstract getHeight]]
result [expr {[$abstract getType] eq "BLOCK"}] "camden.lef class [$abstract getType]"
result [expr {$width == $die_side && $height == $die_side}] "camden.lef size $width by $height um"

set ports [dict create]
foreach bterm [[block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}

set supplies  {}
set unmatched {}
foreach mterm [$abstract getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
    } elseif {![dict exists $ports $name] || [dict get $ports $name] ne [$mterm getIoType]} {
        lappend unmatched $name
    }
}
set signal_pins [expr {[llength [$abstract getMTerms]] - [llength $supplies]}]
result [expr {[llength $unmatched] == 0 && $signal_pins == [dict size $ports]}] \
    "camden.lef has $signal_pins signal pins for [dict size $ports] netlist ports, [llength $unmatched] unmatched[named $unmatched]"
result [expr {[llength $supplies] == 4}] "camden.lef supply pins [lsort $supplies]"

# ------------------------------------------------------------------------------
# Netlist connections
# ------------------------------------------------------------------------------

# The signal netlist leaves the supply pins out, so the supply nets have no
# driver. The RTL leaves tdo_enable open because the tdo pad is a plain
# output, and its register is the one driver without a load.
set loadless_allowed 1

set undriven {}
set loadless {}
foreach net [[block] getNets] {
    set drivers 0
    set loads   0
    foreach iterm [$net getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            OUTPUT  { incr drivers }
            INOUT   { incr drivers; incr loads }
            default { incr loads }
        }
    }
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT   { incr drivers }
            INOUT   { incr drivers; incr loads }
            default { incr loads }
        }
    }
    if {$drivers == 0} { lappend undriven [$net getName] }
    if {$loads == 0}   { lappend loadless [$net getName] }
}
result [expr {[lsort $undriven] eq [lsort $supplies]}] \
    "nets without a driver: [llength $undriven][named [lsort $undriven]]"
result [expr {[llength $loadless] <= $loadless_allowed}] \
    "nets without a load: [llength $loadless][named $loadless], $loadless_allowed allowed"

set open_inputs {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" && [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend open_inputs [$inst getName]/[$mterm getName]
        }
    }
}
result [expr {[llength $open_inputs] == 0}] "cell inputs without a net: [llength $open_inputs][named $open_inputs]"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set unannotated {}
set partial     {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partly]} {
        set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    } elseif {$name ne "" && $section ne ""} {
        lappend $section $name
    }
}
result [expr {$section eq "partial"}] "$corner: annotation report parsed"

# A chip port and the pad pin that drives an output port share their net with
# the bond pad, which joins the pad by abutment, so these nets have no wire.
set pad_nets   0
set open_nets  0
set elsewhere  {}
foreach name $unannotated {
    if {[llength [get_ports -quiet $name]]} {
        incr pad_nets
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        lappend elsewhere $name
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set net    [get_nets -of_objects $pin]
    if {[string match sg13g2_IOPad* $master] && [get_property $pin lib_pin_name] eq "pad"} {
        incr pad_nets
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr open_nets
    } else {
        lappend elsewhere $name
    }
}
result [expr {[llength $elsewhere] == 0 && $open_nets <= $loadless_allowed}] \
    "$corner: [llength $unannotated] drivers without parasitics, $pad_nets on pad nets, $open_nets without a load, [llength $elsewhere] elsewhere[named $elsewhere]"
result [expr {[llength $partial] == 0}] "$corner: [llength $partial] drivers partly annotated[named $partial]"

# ------------------------------------------------------------------------------
# Timing in func
# ------------------------------------------------------------------------------

read_sdc [file join $views_dir camden_func.sdc]
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
result [expr {$clocks eq {clk_core clk_link tck}}] "camden_func.sdc clocks: [join $clocks]"

# Setup is reported at the slow and typical corners and hold at the fast one.
set delay [dict get {slow max typ max fast min} $corner]
set check [dict get {max setup min hold} $delay]
set worst ""
foreach path_end [find_timing_paths -path_delay $delay] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
    }
}
result [expr {$worst ne ""}] "$corner: func $check paths found"
if {$worst ne ""} {
    puts [format "note  %s func %s worst slack %.3f ns at %s" $corner $check \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

puts "read_views: $corner, $failures failed"
exit [expr {$failures > 0}]
