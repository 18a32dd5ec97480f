# ==============================================================================
# scan_shift_fault.tcl    Chain 5 cut at its 200th flop
# ==============================================================================

set block    [ord::get_db_block]
set chain    5
set position 200

# The walk follows scan data through repair buffers to the next SCD pin.
proc next_scan_pin {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD"} { return $iterm }
                if {$pin eq "D" && [string match sg13g2_dllrq_* $master]} { return $iterm }
                if {$pin eq "A" && [string match sg13g2_buf_* $master] && ![string match u_scan_out_* [$inst getName]]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} { lappend further $output }
                }
            }
        }
        set nets $further
    }
    return ""
}

set net [[[$block findInst u_pad_rx_data_$chain] findITerm p2c] getNet]
set flops 0
while {$flops < $position} {
    set iterm [next_scan_pin $net]
    if {$iterm eq ""} { error "chain $chain ends before flop $position" }
    if {[[$iterm getMTerm] getName] eq "SCD"} { incr flops }
    set net [[[$iterm getInst] findITerm Q] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] u_scan_fault_tie]
set tie_net [odb::dbNet_create $block u_scan_fault_low]
[$tie findITerm L_LO] connect $tie_net
$iterm disconnect
$iterm connect $tie_net
puts "scan_shift_fault: SCD of [[$iterm getInst] getName] tied low, chain $chain flop $flops"
