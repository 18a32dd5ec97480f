# ==============================================================================
# 7_scan_chains.tcl    Stitch 16 scan chains by placed location
# ==============================================================================

source flow/settings.tcl
source flow/clock_report.tcl

read_db [stage_db 6_global_place]

set scan_masters [dict values [dict create {*}$scan_swap]]
set roots {
    u_core_clock_mux/u_mux core
    u_link_clock_mux/u_mux link
}

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# Follow the clock pin back through buffers, inverters and clock gates to one
# of the two test clock muxes. A falling-edge flop gets a domain of its own.
proc clock_domain {inst} {
    global roots
    set iterm [$inst findITerm CLK]
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return unclocked }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return unclocked }
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $roots $name]} {
            return [expr {$inverted ? "[dict get $roots $name]_fall" : [dict get $roots $name]}]
        }
        set master [[$source getMaster] getName]
        switch -glob $master {
            sg13g2_slgcp_* - sg13g2_lgcp_* { set iterm [$source findITerm CLK] }
            sg13g2_buf_*                   { set iterm [$source findITerm A] }
            sg13g2_inv_*                   { set iterm [$source findITerm A]; set inverted [expr {!$inverted}] }
            default                        { return other }
        }
    }
    return other
}

set flops [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    dict lappend flops [clock_domain $inst] $inst
}
dict for {domain members} $flops {
    puts [format "domain %-10s %6d scan flops" $domain [llength $members]]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Core flops are dealt into horizontal bands from south to north and ordered
# west to east inside each band, so chain i starts near its receive pad.
set core [[block] getCoreArea]
set band_height [expr {double([$core dy]) / $scan_chains}]

proc banded {members} {
    global core band_height
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set band [expr {int(($y - [$core yMin]) / $band_height)}]
        lappend keyed [list $band $x $inst]
    }
    set ordered {}
    foreach item [lsort -command compare_band $keyed] { lappend ordered [lindex $item 2] }
    return $ordered
}

proc compare_band {a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1])}]
}

# Link flops sit along the pads, so they are ordered by angle around the die
# centre.
proc around {members} {
    set die [[block] getDieArea]
    set cx [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set cy [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {atan2($y - $cy, $x - $cx)}] $inst]
    }
    set ordered {}
    foreach item [lsort -real -index 0 $keyed] { lappend ordered [lindex $item 1] }
    return $ordered
}

# ------------------------------------------------------------------------------
# Chain heads and tails
# ------------------------------------------------------------------------------

# In shift mode the link pads are timed against tck like the TAP. Chain i
# starts on the receive register of rx_data[i] and ends on the transmit
# register of tx_data[i], so every port register of the test clock sits on
# the link port tree beside its pad and none on the core tree.
proc port_register {pad pin upstream} {
    set net [[[block] findInst $pad] findITerm $pin]
    set registers {}
    foreach cell [link_port_cells [$net getNet] $upstream] {
        if {[$cell findITerm CLK] ne "NULL"} { lappend registers $cell }
    }
    if {[llength $registers] != 1} {
        error "$pad: [llength $registers] port registers, one expected"
    }
    return [lindex $registers 0]
}

set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend heads [port_register u_pad_rx_data_$chain p2c 0]
    lappend tails [port_register u_pad_tx_data_$chain c2p 1]
}
set ends [concat $heads $tails]
foreach inst $ends {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        error "port register [$inst getName] is not a scan flop"
    }
}

set sequence {}
set domains {}
foreach domain [concat {core link} [lsort [dict keys $flops]]] {
    if {![dict exists $flops $domain] || $domain in $domains} continue
    lappend domains $domain
    set members [lmap inst [dict get $flops $domain] {expr {$inst in $ends ? [continue] : $inst}}]
    set ordered [expr {$domain eq "core" ? [banded $members] : [around $members]}]
    foreach inst $ordered { lappend sequence [list $inst $domain] }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set tiehi  [[ord::get_db] findMaster sg13g2_tiehi]
set lockup [[ord::get_db] findMaster $scan_lockup]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Each chain takes its share of the link flops right after its head, so the
# head hands over to flops of its own clock, and the lockup latch that
# follows opens on the main link tree, the clock of the flop before it. With
# the head alone ahead of the core flops, the latch stayed on the main link
# tree while the tree step moved the head to the port tree (run 10).
set link_sequence [lmap item $sequence {expr {[lindex $item 1] eq "link" ? $item : [continue]}}]
set rest_sequence [lmap item $sequence {expr {[lindex $item 1] ne "link" ? $item : [continue]}}]

# Chain i ends at the same place in the whole sequence as before, so the
# chains stay within one flop of each other.
proc bound {count chain} {
    global scan_chains
    return [expr {($count * $chain) / $scan_chains}]
}

proc rest_share {chain} {
    global sequence link_sequence rest_sequence
    set first [expr {[bound [llength $sequence] $chain] - [bound [llength $link_sequence] $chain]}]
    set next  [expr {[bound [llength $sequence] [expr {$chain + 1}]] - [bound [llength $link_sequence] [expr {$chain + 1}]]}]
    return [lrange $rest_sequence $first [expr {$next - 1}]]
}

set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {

    set net [[[[block] findInst u_pad_rx_data_$chain] findITerm p2c] getNet]
    set previous ""
    set previous_domain ""
    set link_share [lrange $link_sequence [bound [llength $link_sequence] $chain] \
        [expr {[bound [llength $link_sequence] [expr {$chain + 1}]] - 1}]]
    set members [concat [list [list [lindex $heads $chain] link]] $link_share [rest_share $chain] \
        [list [list [lindex $tails $chain] link]]]
    foreach item $members {
        lassign $item inst domain
        if {$previous ne "" && $domain ne $previous_domain} {
            # A latch on the launching clock holds the bit for half a cycle
            # where the chain crosses from one clock tree to the other.
            set latch [odb::dbInst_create [block] $lockup u_scan_lockup_$latches]
            set tie   [odb::dbInst_create [block] $tiehi u_scan_lockup_tie_$latches]
            set tie_net [odb::dbNet_create [block] u_scan_lockup_tie_$latches]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            place_beside $latch $previous
            place_beside $tie $previous
            set net [output_net $latch Q]
            incr latches
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        set previous $inst
        set previous_domain $domain
    }

    # The chain end replaces the tie on the scan output buffer.
    set buffer_input [[[block] findInst u_scan_out_$chain] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie_net
    }
    puts [format "chain %2d %5d flops" $chain [llength $members]]
}
puts "lockup latches $latches"

global_connect

write_db [stage_db 7_scan_chains]
