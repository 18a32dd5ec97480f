# ==============================================================================
# settings.tcl    Kit Liberty and folders for the timing ECO
# ==============================================================================

source flow/settings.tcl

# The ECO starts from release 1.2's final database and writes its own folder.
set release_dir $flow_dir
set flow_dir    [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
file mkdir [file join $flow_dir reports]

# The ECO's repair and reports read the kit's installed Liberty (revision
# 0.1.4) for cells, pads and SRAMs, which is what its sign-off reads. The
# release's stages read the flow platform's older copy of the cells (0.1.3).
# Both revisions give every cell the same capacitance limits, so the
# release's capacitance repair, which reads the platform's copy, holds here.
proc read_timing_libraries {} {
    global kit_dir
    set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
    define_corners slow fast
    foreach {corner cells pads sram} {
        slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
        fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
    } {
        read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $kit_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
        foreach macro $srams {
            read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${macro}_$sram.lib
        }
    }
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_clock_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Clock nets with a flop or latch on the far side of an SRAM from their
# driver (macro_crossing_clock_nets, flow/clock_report.tcl)
proc register_crossing_nets {} {
    set nets {}
    foreach net [macro_crossing_clock_nets] {
        lassign [crossing_point [$net getFirstOutput]] x0 y0
        foreach iterm [input_loads $net] {
            if {![regexp {^sg13g2_(s?dfrbpq|dllrq)_} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [crossing_point $iterm] x1 y1
            if {[crosses_macro $x0 $y0 $x1 $y1]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Clock pins, SRAMs included, over the slew limit at the slow corner are
# grouped by place, and each group gets a buf_8 among its pins, fed from the
# net that feeds their leaf, so that it copies the leaf rather than adding a
# stage. A clock gate's output or a pad's net keeps the new leaf below it.
proc copy_far_leaves {slew_limit prefix} {
    set reach [dbu 150.0]
    set far_nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $slew_limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend far_nets [[$iterm getNet] getName] $iterm
    }

    set index 0
    set copies 0
    dict for {net_name iterms} $far_nets {
        set groups {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            set placed 0
            for {set group 0} {$group < [llength $groups]} {incr group} {
                lassign [lindex $groups $group 0] first_x first_y
                if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
                    lset groups $group 1 [list {*}[lindex $groups $group 1] $iterm]
                    set placed 1
                    break
                }
            }
            if {!$placed} { lappend groups [list [list $x $y] [list $iterm]] }
        }

        set driver [[[block] findNet $net_name] getFirstOutput]
        set source_net ""
        if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
            set source_net [[[[$driver getInst] findITerm A] getNet] getName]
        }
        foreach group $groups {
            set members [lindex $group 1]
            lassign [centre_of $members] x y
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -location [list $x $y] \
                -load_pins [lmap iterm $members {pin_of $iterm}] \
                -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_clock
            if {$source_net ne ""} {
                # The buffer's name takes a number when it has one load pin.
                set copy [[[[lindex $members 0] getNet] getFirstOutput] getInst]
                set input [$copy findITerm A]
                $input disconnect
                $input connect [[block] findNet $source_net]
                incr copies
            }
            puts "clock leaf ${prefix}_$index on $net_name takes [llength $members] pins"
            incr index
        }
    }
    puts "clock leaves for far pins $index on [dict size $far_nets] nets, $copies beside their leaf"
    tidy_leaf_sources
}

# A balancing stage (buf_1 or buf_2) that now feeds copies at a distance
# takes the size of a leaf, and a leaf left without loads goes.
proc tidy_leaf_sources {} {
    foreach inst [[block] getInsts] {
        if {![regexp {^eco_(clock_leaf|leaf_copy|leaf_late)_} [$inst getName]]} continue
        set source_driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        if {[[$source_driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
            $source_driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            puts "clock leaf source [$source_driver getName] now sg13g2_buf_8"
        }
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
        puts "clock leaf [[$driver getInst] getName] left without loads, removed"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

# Mean location of the cells of some pins, in microns
proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [microns [expr {$sum_x / [llength $iterms]}]] [microns [expr {$sum_y / [llength $iterms]}]]]
}

# A routed database opened for repair in one mode: the kit's Liberty, the
# mode's constraints with the tree built, fill taken out, the incremental
# route started and the extraction read over wire estimates, so that nets
# the repair changes are estimated from placement (release 1.2's flow, run
# 10). It returns the nets' signatures for route_eco_changes.
proc open_routed_stage {database constraints parasitics} {
    global repair_dont_use
    read_db $database
    read_timing_libraries
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc $constraints]
    set_propagated_clock [all_clocks]
    read_parasitic_settings

    routing_settings
    set_dont_use [get_lib_cells $repair_dont_use]
    remove_fillers
    set before [net_signatures]

    # The incremental route comes first, or the estimate is refused (EST-0104).
    global_route -start_incremental
    estimate_parasitics -placement
    read_corner_spefs $parasitics
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    return $before
}
