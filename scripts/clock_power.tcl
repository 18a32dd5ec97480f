# ==============================================================================
# clock_power.tcl    Clock-network power broken down by element
# ==============================================================================

# Sourced by power_typical.tcl once a window's activity is read. The clock
# network is traced from each clock port through pads, muxes, buffers and
# clock gates down to the register and SRAM clock pins; every cell on it is
# put in one class, and each clock gate's subtree is summed with the registers
# behind it and the fraction of the window that its enable is high.
#
#   clock_power_breakdown WINDOW PREFIX
#
# prints "CLOCKPOWER" lines for the classes, "GATE" lines for the gates and
# "UNIT" lines for each design unit (its gated and ungated registers and the
# power of the leaf buffers and gates that clock them), writes the same as
# PREFIX_classes.tsv, PREFIX_gates.tsv and PREFIX_units.tsv, and returns the
# sum of the classes in milliwatts.

# Power of one instance in mW: internal, switching, leakage, total
proc clock_power_of {inst} {
    return [lmap watts [sta::instance_power $inst [sta::cmd_scene]] {expr {1000.0 * $watts}}]
}

proc clock_power_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Load pins of the net on an output pin
proc clock_power_loads {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        # A port: its net carries its name
        set net [get_nets -quiet [get_full_name $pin]]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] == 0} { return {} }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Design unit of an instance: the block below u_core, else the top
proc clock_power_unit {name} {
    if {[regexp {^u_core/(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
    return top
}

proc clock_power_breakdown {window prefix} {
    # Cells on the network, with their class and driver
    set klass  [dict create]
    set parent [dict create]
    set sinks  [dict create]
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend pending $source {}
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending pin from]
        foreach load [clock_power_loads $pin] {
            set inst [get_cells -of_objects $load]
            set name [clock_power_name $inst]
            if {[dict exists $klass $name] || [dict exists $sinks $name]} continue
            set cell [get_property $inst ref_name]
            set lib_pin [get_property $load lib_pin_name]
            set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
            if {[string match RM_IHPSG13_* $cell]} {
                dict set sinks $name [list sram $from]
                continue
            }
            if {[string match sg13g2_slgcp_* $cell]} {
                if {$lib_pin ne "CLK"} continue
                dict set klass $name gate
            } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $cell] || [llength $outputs] == 0} {
                # A register or latch is a sink on its clock pin only; a
                # data pin fed by a clock is not the network.
                if {$lib_pin in {CLK GATE GATE_N}} {
                    dict set sinks $name [list register $from]
                }
                continue
            } elseif {[string match sg13g2_IOPad* $cell]} {
                dict set klass $name pad
            } elseif {[string match sg13g2_mux* $cell]} {
                dict set klass $name mux
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
                dict set klass $name buffer
            } else {
                # Logic in a clock path (an and or an or of a test clock)
                dict set klass $name logic
            }
            dict set parent $name $from
            foreach output $outputs {
                lappend pending $output $name
            }
        }
    }

    # Children of each cell, to tell leaf buffers from tree buffers
    set children [dict create]
    dict for {name from} $parent {
        if {$from ne ""} { dict lappend children $from $name }
    }
    dict for {name entry} $sinks {
        set from [lindex $entry 1]
        if {$from ne ""} { dict lappend children $from $name }
    }

    # Class of each buffer from its name and place in the tree
    dict for {name kind} $klass {
        if {$kind ne "buffer"} continue
        if {[regexp {_balance_\d+(_\d+)+$|^subtree_pad_\d+$|^core_trunk_\w+_pad_\d+$|^link_port_\w+_pad_\d+$} $name]} {
            set kind balancing
        } elseif {[regexp {^core_trunk_\w+_tap$} $name]} {
            set kind band_tap
        } elseif {[regexp {^core_trunk_\w+_\d+$|^link_port_root$|^link_port_\w+_\d+$} $name]} {
            set kind trunk
        } else {
            set drives_cells 0
            foreach child [expr {[dict exists $children $name] ? [dict get $children $name] : {}}] {
                if {[dict exists $klass $child]} { set drives_cells 1 }
            }
            set kind [expr {$drives_cells ? "tree" : "leaf"}]
        }
        dict set klass $name $kind
    }

    # Power by class
    set classes {pad mux logic trunk band_tap balancing tree leaf gate}
    set sums [dict create]
    foreach kind $classes { dict set sums $kind [list 0 0.0 0.0 0.0 0.0] }
    set power [dict create]
    dict for {name kind} $klass {
        set values [clock_power_of [get_cells $name]]
        dict set power $name $values
        lassign [dict get $sums $kind] count internal switching leakage total
        lassign $values i s l t
        dict set sums $kind [list [incr count] [expr {$internal + $i}] [expr {$switching + $s}] \
            [expr {$leakage + $l}] [expr {$total + $t}]]
    }
    set table [open ${prefix}_classes.tsv w]
    puts $table "class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
    set network 0.0
    foreach kind $classes {
        lassign [dict get $sums $kind] count internal switching leakage total
        puts $table [format "%s\t%d\t%.4f\t%.4f\t%.5f\t%.4f" $kind $count $internal $switching $leakage $total]
        puts [format "CLOCKPOWER %s %-9s cells %5d internal %8.3f switching %8.3f total %8.3f mW" \
            $window $kind $count $internal $switching $total]
        if {$kind ne "pad"} { set network [expr {$network + $total}] }
    }
    close $table
    puts [format "CLOCKPOWER %s network_mw %.3f" $window $network]

    # Registers, SRAMs and leaf power below each cell
    proc below {name} {
        upvar children children klass klass sinks sinks power power
        set registers 0
        set srams 0
        set milliwatts [expr {[dict exists $power $name] ? [lindex [dict get $power $name] 3] : 0.0}]
        foreach child [expr {[dict exists $children $name] ? [dict get $children $name] : {}}] {
            if {[dict exists $sinks $child]} {
                if {[lindex [dict get $sinks $child] 0] eq "sram"} { incr srams } else { incr registers }
            } elseif {[dict exists $klass $child] && [dict get $klass $child] ne "gate"} {
                lassign [below $child] r s m
                incr registers $r
                incr srams $s
                set milliwatts [expr {$milliwatts + $m}]
            }
        }
        return [list $registers $srams $milliwatts]
    }

    # Clock gates: registers behind, enable duty, subtree power
    set table [open ${prefix}_gates.tsv w]
    puts $table "gate\tunit\tregisters\tenable_high\tgate_mw\tsubtree_mw"
    set gated [dict create]
    dict for {name kind} $klass {
        if {$kind ne "gate"} continue
        lassign [below $name] registers srams milliwatts
        set enable [get_pins $name/GATE]
        set duty [lindex [get_property $enable activity] 1]
        set unit [clock_power_unit $name]
        dict incr gated $unit $registers
        puts $table [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $name $unit $registers $duty \
            [lindex [dict get $power $name] 3] $milliwatts]
        puts [format "GATE %s %-64s registers %4d enable_high %.4f subtree %.3f mW" \
            $window $name $registers $duty $milliwatts]
    }
    close $table

    # Units: registers by the first cell above them; the leaf power of a
    # buffer goes to the unit of most of its registers.
    set registers_of [dict create]
    set ungated [dict create]
    dict for {name entry} $sinks {
        lassign $entry type from
        if {$type ne "register"} continue
        set unit [clock_power_unit $name]
        dict incr registers_of $unit
        # A register is gated when a clock gate lies anywhere above it
        while {$from ne "" && [dict get $klass $from] ne "gate"} {
            set from [dict get $parent $from]
        }
        if {$from eq ""} {
            dict incr ungated $unit
        }
    }
    set leaf_mw [dict create]
    dict for {name kind} $klass {
        if {$kind ni {leaf gate}} continue
        set votes [dict create]
        foreach child [expr {[dict exists $children $name] ? [dict get $children $name] : {}}] {
            if {[dict exists $sinks $child]} { dict incr votes [clock_power_unit $child] }
        }
        if {[dict size $votes] == 0} continue
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set leaf_mw $unit [expr {([dict exists $leaf_mw $unit] ? [dict get $leaf_mw $unit] : 0.0) + \
            [lindex [dict get $power $name] 3]}]
    }
    set table [open ${prefix}_units.tsv w]
    puts $table "unit\tregisters\tungated\tleaf_and_gate_mw"
    foreach unit [lsort [dict keys $registers_of]] {
        set all [dict get $registers_of $unit]
        set free [expr {[dict exists $ungated $unit] ? [dict get $ungated $unit] : 0}]
        set milliwatts [expr {[dict exists $leaf_mw $unit] ? [dict get $leaf_mw $unit] : 0.0}]
        puts $table [format "%s\t%d\t%d\t%.4f" $unit $all $free $milliwatts]
        puts [format "UNIT %s %-14s registers %5d ungated %5d leaf_and_gate %.3f mW" \
            $window $unit $all $free $milliwatts]
    }
    close $table
    return $network
}
