# ==============================================================================
# layout_boxes.tcl    Outline boxes of a placed design for pictures
# ==============================================================================

source flow/settings.tcl

set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : [stage_db 8_place]}]
set output   [file rootname $database]_boxes.txt
if {[info exists ::env(IMAGE_BOXES)]} { set output $::env(IMAGE_BOXES) }
read_db $database

set channel [open $output w]
proc box {kind rect} {
    global channel
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
        [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

box die  [[block] getDieArea]
box core [[block] getCoreArea]

set scan_masters [dict values [dict create {*}$scan_swap]]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isPad]} {
        set kind pad
    } elseif {[$master getName] in $scan_masters} {
        set kind flop
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        continue
    } elseif {[$master isCore]} {
        set kind cell
    } else {
        set kind pad
    }
    box $kind [$inst getBBox]
}

foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
        foreach rect [$swire getWires] {
            if {[$rect isVia]} continue
            set layer [[$rect getTechLayer] getName]
            if {$layer in {TopMetal1 TopMetal2 Metal5}} { box $layer $rect }
        }
    }
}
close $channel
