# ==============================================================================
# read_activity.tcl    Dump activity read and its annotation judged
# ==============================================================================

# Every cell pin of the netlist is in a dump of the project's benches, which
# annotated all 263,600 of run 15. A pin left out gets activity propagated
# from its inputs, and a floor of 99.9% allows about 260 of them, a few
# hundredths of the power. Returns the annotated percentage.
proc read_activity {label scope vcd floor} {
    read_vcd -scope $scope $vcd

    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set annotation [sta::redirect_string_end]

    set counts [dict create]
    set unannotated {}
    set listing 0
    foreach line [split $annotation \n] {
        if {[string match "Unannotated pins:*" $line]} {
            set listing 1
        } elseif {$listing && [string trim $line] ne ""} {
            lappend unannotated [string trim $line]
        } elseif {[regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
            dict set counts $origin $count
        }
    }
    set pins 0
    dict for {origin count} $counts { incr pins $count }
    set annotated [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
    result [expr {$pins > 0}] "$label: annotation report parsed, $pins pins"

    set percent [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
    result [expr {$percent >= $floor}] [format "%s: %d of %d pins annotated (%.2f%%, floor %.1f%%)%s" \
        $label $annotated $pins $percent $floor [named $unannotated]]
    return $percent
}
