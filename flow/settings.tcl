# ==============================================================================
# settings.tcl    Paths, libraries and floorplan figures for every stage
# ==============================================================================

set flow_dir     [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization  0.53

# Repair at placement buffers every net beyond the kit's fanout limit of 8,
# which added 5.8% to the cell area of the first placed run.
set repair_allowance 1.06

# Outline fixed at RTL freeze, in um: the core side that 53% gave for the
# frozen RTL (run 07). CORE_SIDE overrides it, and an empty value derives the
# side from synthesis again.
set core_side_fixed [expr {[info exists ::env(CORE_SIDE)] ? $::env(CORE_SIDE) : 2062.0}]

set sealring_offset 70.0
set bondpad_size    70.0
set io_length       180.0
set core_margin     50.0
set ring_depth      [expr {$sealring_offset + $bondpad_size + $io_length}]

set macro_halo      20.0
set macro_gap       60.0

# TopMetal2 strap pitch of one net, also the narrowest row piece kept
set core_strap_pitch     100.0
set core_strap_width_tm2 12.0

# TopMetal1 straps carry the rail via stacks, so their pitch sets the length
# of Metal1 rail between two stacks of one net.
set core_strap_pitch_tm1 50.0
set core_strap_width_tm1 4.0

# Bands between the macro rows, as shares of the height that the rows leave.
set band_shares     {south 300 lane 550 north 250}

# Lane fences for global placement: one row across the lane channel, with
# each lane's width set by its cell area at this density.
set lane_row_height 300.0
set lane_density    0.62

# ------------------------------------------------------------------------------
# Pads by side
# ------------------------------------------------------------------------------

# South and north run west to east, west and east run south to north.
set pads(south) {
    rx_data_0 rx_data_1 rx_data_2 rx_data_3 rx_data_4 iovdd_s0 tx_credit iovss_s0
    vdd_s0 vss_s0 rst_core_n rst_link_n scan_en iovdd_s1 clk_core vdd_s1 vss_s1 iovss_s1
}
set pads(west) {
    iovdd_w0 rx_data_5 rx_data_6 rx_data_7 rx_data_8 rx_data_9 rx_data_10 rx_data_11
    vdd_w0 vss_w0 clk_link rx_data_12 rx_data_13 rx_data_14 rx_data_15 rx_valid rx_last iovss_w0
}
set pads(east) {
    iovdd_e0 tx_valid tx_last tx_data_15 iovss_e0 tx_data_14 tx_data_13 tx_data_12
    vdd_e0 vss_e0 tx_data_11 tx_data_10 iovdd_e1 tx_data_9 tx_data_8 tx_data_7 tx_data_6 iovss_e1
}
set pads(north) {
    trst_n tms tdi tck tdo vdd_n1 vss_n1 iovdd_n0
    vdd_n0 vss_n0 rx_credit iovss_n0 tx_data_0 tx_data_1 tx_data_2 tx_data_3 tx_data_4 tx_data_5
}

# ------------------------------------------------------------------------------
# Macro rows, south to north
# ------------------------------------------------------------------------------

# Orientation R0 keeps the SRAM pins on the bottom edge (pins down) and MX
# turns them to the top edge (pins up).
set macro_rows {
    hist  {u_core/u_hist0/u_macro  u_core/u_hist1/u_macro}  MX
    lower {u_core/u_snap2/u_macro  u_core/u_snap3/u_macro}  MX
    upper {u_core/u_snap0/u_macro  u_core/u_snap1/u_macro}  R0
    delay {u_core/u_dly0/u_macro   u_core/u_dly1/u_macro}   R0
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains   16
set scan_swap     {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_lockup   sg13g2_dllrq_1

# TAP registers and the first stage of every synchronizer (instances named
# *_sync) stay out of the chains.
set scan_excluded {u_core/u_jtag_tap/* *_sync/stage1*}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Cells that no repair may add. Fanout repair with buf_1 left SRAM inputs
# with 1.8 ns slew behind 900 um wires in run 07.
set repair_dont_use {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers  {Metal2 Metal5}
set macro_blocked  {Metal1 Metal2 Metal3 Metal4}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets, so leaf clusters stop at 8.
set cts_cluster_size     8
set cts_cluster_diameter 60
# At 100 um the root was a chain of 17 buf_16 stages (3.9 ns). At 200 um the
# register mean came 0.37 ns earlier with 0.19 ns less spread.
set cts_buffer_distance  200
# With buf_2 and buf_4 free to go anywhere, 305 register clock pins of run 07
# had more than the 150 ps slew allowed at the typical corner. Left to pick
# from buf_8 and buf_16, the tree builder put buf_16 everywhere (run 16: 2,936
# of them, 26 mW of clock power with the lane array idle), so each level gets
# its own size.
set cts_root_buffer      sg13g2_buf_8
set cts_tree_buffer      sg13g2_buf_8
set cts_leaf_buffer      sg13g2_buf_4
set cts_buffer_list      {sg13g2_buf_4 sg13g2_buf_8}

# Every buffer size that a clock tree may hold, trunk and padding included
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A gate above this many registers hangs on its band tap
set root_gate_registers  512

# Subtree balancing stages, with the delay of one at the slow corner
set subtree_pad_buffer       sg13g2_buf_2
set subtree_pad_delay        0.11
set subtree_balance_tolerance 0.05

# SRAM clock pins hang on the register tree this far ahead of the register
# mean, to give the read path time. Write paths have several ns to spare.
set sram_clock_early     0.2
set sram_clock_early_max 0.3
set sram_clock_reach     300.0

# Link port registers sit at the pads of all four edges and get a tree of
# their own, with a repeater at least this often, in um.
set port_repeater_distance 400.0
set port_leaf_buffer       sg13g2_buf_8
set port_balance_tolerance 0.1

# The clk_core trunk from the clock mux to the band taps
set core_trunk_repeater_distance 400.0
set band_balance_tolerance       0.06

# Delay of one buf_16 padding stage beside a clock root, slow corner
set balance_stage_delay          0.12

set pad_buffer           sg13g2_buf_8
set hold_margin          0.05

# Test-mode hold is repaired once, before global route, so it keeps more
# margin for the routed wires.
set test_hold_margin     0.15

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

set clock_layers  {Metal2 Metal5}
set antenna_diode sg13g2_antennanp

# Metal2 is held back hardest because crowding it slows detailed routing most.
# At 0.65 and 0.5 on Metal2 and Metal3 the router had not cleared overflow
# after 36 extra iterations.
set route_adjustments {
    Metal2 0.45
    Metal3 0.35
    Metal4 0.15
    Metal5 0.15
}
set route_congestion_iterations 30

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# Decap cells break M1.b in the kit's deck, so rows are filled with fill alone.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
set antenna_rounds      3
set antenna_split_rounds 2
set antenna_split_buffer sg13g2_buf_8

# ------------------------------------------------------------------------------
# Shared procedures
# ------------------------------------------------------------------------------

proc stage_db {name} {
    global flow_dir
    return [file join $flow_dir $name.odb]
}

# Sign-off times the standard cells from the flow platform's copy of the
# kit's Liberty, an older revision than the kit's own (0.041 ns apart on one
# hold path of run 12), so every stage reads that copy too. The platform's
# SRAM views differ from the kit's only in a capacitance limit written as a
# string, which the resizer reads as zero.
proc read_timing_libraries {} {
    global kit_dir platform_dir
    set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
    define_corners slow fast
    foreach {corner cells pads sram} {
        slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
        fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
    } {
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $kit_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
        foreach macro $srams {
            read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${macro}_$sram.lib
        }
    }
}

# Every marker in a router report starts with its rule.
proc drc_markers {file_name} {
    set markers 0
    if {[file exists $file_name]} {
        set channel [open $file_name]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr markers }
        }
        close $channel
    }
    return $markers
}

# Routed wires break antenna rules that the global route did not show (60
# nets in run 07). Diodes need free sites, so the fill comes out for each
# round and the router then mends only what changed. A net that the diode
# rounds leave gets a buffer at its gate pins (split_antenna_nets).
proc route_with_antenna_repair {drc_file} {
    global route_end_iteration antenna_rounds antenna_diode fill_cells
    set route_args [list -droute_end_iter $route_end_iteration -output_drc $drc_file \
        -save_guide_updates -verbose 1]
    compact_diode_names
    detailed_route {*}$route_args
    puts "DRC markers [drc_markers $drc_file]"
    for {set round 0} {$round < $antenna_rounds} {incr round} {
        set violations [check_antennas]
        puts "antenna round $round: $violations nets"
        if {$violations == 0} break
        remove_fillers
        repair_antennas $antenna_diode -iterations 1
        filler_placement $fill_cells
        global_connect
        detailed_route {*}$route_args
    }
    split_antenna_rounds $route_args
    puts "DRC markers after antenna repair [drc_markers $drc_file]"
}

# repair_antennas names each new diode ANTENNA_ followed by the number of
# cells so named, so a name that split_antenna_nets freed makes it reuse a
# name that stands, get no cell and crash (run 15, functional ECO: signal 11
# in setDiodeLoc). The diodes of the highest numbers therefore take the free
# numbers, once, before the stage's first detailed_route: after a rename
# between two calls of the router, the new diode that took the old name was
# left unjoined (run 15: net1137 open at ANTENNA_350). Within a stage no
# diode round follows a split.
proc compact_diode_names {} {
    set numbers {}
    foreach inst [[block] getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} { lappend numbers $number }
    }
    set numbers [lsort -integer $numbers]
    set free {}
    set expected 0
    foreach number $numbers {
        while {$expected < $number} { lappend free $expected; incr expected }
        incr expected
    }
    set renamed 0
    while {[llength $free] > 0 && [lindex $numbers end] > [lindex $free 0]} {
        set number [lindex $numbers end]
        [[block] findInst ANTENNA_$number] rename ANTENNA_[lindex $free 0]
        set numbers [lsort -integer [lreplace $numbers end end [lindex $free 0]]]
        set free [lrange $free 1 end]
        incr renamed
    }
    if {$renamed > 0} { puts "diodes renamed to free numbers $renamed" }
}

proc split_antenna_rounds {route_args} {
    global antenna_split_rounds fill_cells
    for {set round 0} {$round < $antenna_split_rounds} {incr round} {
        set nets [antenna_violations]
        puts "antenna split round $round: [dict size $nets] nets"
        if {[dict size $nets] == 0} break
        remove_fillers
        global_route -start_incremental
        set before [net_signatures]
        split_antenna_nets $nets
        detailed_placement
        puts "antenna split nets to route again [clear_changed_wires $before]"
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        detailed_route {*}$route_args
    }
    set left [dict size [antenna_violations]]
    puts "antenna nets after repair $left"
    if {$left > 0} {
        puts "WARNING: $left nets still break an antenna rule after repair"
    }
}

# Nets that break an antenna rule, each with its violating gate pins, from
# check_antennas' own report. A report line that is not understood stops the
# stage.
proc antenna_violations {} {
    global flow_dir
    set file_name [file join $flow_dir reports antenna_check.rpt]
    file delete $file_name
    set count [check_antennas -report_file $file_name]
    set violations [dict create]
    if {$count == 0} { return $violations }
    set channel [open $file_name]
    set lines [split [read $channel] \n]
    close $channel
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)$} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+) } $line -> pin]} continue
        if {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq ""} { error "antenna report: violation outside a net and pin: $line" }
            if {![dict exists $violations $net] || $pin ni [dict get $violations $net]} {
                dict lappend violations $net $pin
            }
        }
    }
    if {[dict size $violations] != $count} {
        error "antenna report names [dict size $violations] nets, check_antennas counted $count"
    }
    return $violations
}

# A net that diodes do not mend (run 14: a two-pin net 260 um up the gap of
# a snapshot row on Metal2 to a nor2_1, whose nine diodes the router joined
# on Metal3 only, Metal2 ratio 215 against 200) gets a buffer beside its
# violating gate pins, which it then drives. The long wire then ends on the
# buffer's input, whose gate area (buf_8: 0.725 um2) is three times a
# nor2_1's (0.242), so the same wire reads a third of the ratio; no row in
# the gap takes a buffer half way. The net's diodes go with it.
proc split_antenna_nets {violations} {
    global antenna_diode antenna_split_buffer
    if {[get_lib_cells -quiet $antenna_split_buffer] eq ""} { read_timing_libraries }
    set index 0
    dict for {name pins} $violations {
        set net [[block] findNet $name]
        if {$net eq "NULL"} { error "antenna report names no net: $name" }
        set diodes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $antenna_diode} { lappend diodes $inst }
        }
        set sum_x 0
        set sum_y 0
        foreach pin_name $pins {
            set pin [[block] findITerm $pin_name]
            if {$pin eq "NULL"} { error "antenna report names no pin: $pin_name" }
            lassign [$pin getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        foreach diode $diodes { odb::dbInst_destroy $diode }
        while {[[block] findInst antenna_split_$index] ne "NULL"} { incr index }
        insert_buffer -buffer_cell $antenna_split_buffer -load_pins [get_pins $pins] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name antenna_split_$index -net_name antenna_split_net_$index
        puts "antenna split $name: [llength $diodes] diodes out, buffer antenna_split_$index at\
            [format %.1f [microns $x]] [format %.1f [microns $y]]"
    }
}

# Signal pins of the SRAMs that are connected to a net
proc sram_signal_pins {} {
    set pins {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend pins $iterm
        }
    }
    return $pins
}

# A net whose pins or cells moved in an ECO loses its wires, so the router
# routes it again. The rest keep theirs.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                {*}[$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# The router reaches the SRAMs' off-grid pins with short diagonal wires,
# which it refuses to read back (DRT-1010), so the SRAM nets are routed again
# as well.
proc clear_changed_wires {before} {
    set changed 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    foreach iterm [sram_signal_pins] {
        set wire [[$iterm getNet] getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr changed
    }
    return $changed
}

proc routing_settings {} {
    global signal_layers clock_layers route_adjustments
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# The end of an ECO round: legalize, clear the wires of what changed, route
# again with antenna repair and fill.
proc route_eco_changes {before report_name} {
    global flow_dir fill_cells
    detailed_placement
    check_placement -verbose

    puts "ECO nets to route again [clear_changed_wires $before]"
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    route_with_antenna_repair [file join $flow_dir reports ${report_name}_drc.rpt]
    check_antennas -report_file [file join $flow_dir reports ${report_name}_antennas.rpt]
}

# Wire capacitance at the slow and fast corners, against the kit's nominal
# extraction. Placement and global-route estimates and the routed extraction
# all take the same spread, so repair sees the wires that sign-off times.
set wire_capacitance_scale {slow 1.12 fast 0.88}

# The platform's layer and wire values are nominal, and each corner gets
# them with its own capacitance.
# Slew repair buffers along a straight tree over an SRAM, while the router
# passes a macro only at its end. A net with pins on both sides of a row
# then keeps its extracted slew when its driver has no larger size (run 12:
# a22oi_1 over 1,200 um, 3.5 ns), so every driver still over its limit gets
# a buf_4 beside it. insert_buffer crashes without the two names.
proc buffer_slew_drivers {prefix} {
    with_output_to_variable slew_report {
        report_check_types -max_slew -violators -no_line_splits
    }
    set slew_drivers {}
    foreach line [split $slew_report \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            error "slew report line not understood: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "slew report names no pin: $name" }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq "" || [[[[sta::sta_to_db_pin $driver] getInst] getMaster] isPad]} continue
        if {[get_full_name $driver] ni $slew_drivers} { lappend slew_drivers [get_full_name $driver] }
    }
    buffer_beside_drivers $slew_drivers ${prefix}_slew
    puts "slew buffers beside their drivers [llength $slew_drivers]"
}

# A buf_4 beside each named driver pin, which takes its net
proc buffer_beside_drivers {drivers prefix} {
    set index 0
    foreach name $drivers {
        set driver [sta::sta_to_db_pin [get_pins $name]]
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [[$driver getNet] getName] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
        incr index
    }
}

# repair_design finds some long nets of a _1 driver at its 300 fF limit and
# leaves them (run 17: a snapshot read register at 312.6 fF and a lockup
# latch at 302.3 fF in the sign-off). Every driver whose load comes within
# the fraction of its Liberty limit at the slow corner gets a buf_4 beside
# it, which takes the long wire.
proc buffer_capacitance_drivers {prefix fraction} {
    global platform_dir
    set limits [dict create]
    set cell ""
    set channel [open $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
        if {$cell ne "" && [regexp {max_capacitance\s*:\s*([0-9.]+)} $line -> limit]} {
            if {![dict exists $limits $cell] || $limit < [dict get $limits $cell]} {
                dict set limits $cell $limit
            }
        }
    }
    close $channel
    if {[dict size $limits] == 0} { error "no max_capacitance read from the slow Liberty" }

    set tightest [tcl::mathfunc::min {*}[dict values $limits]]
    set_max_capacitance [expr {$tightest * $fraction}] [current_design]
    with_output_to_variable report {
        report_check_types -max_capacitance -violators -no_line_splits -corner slow
    }
    set drivers {}
    foreach line [split $report \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name limit load]} {
            error "capacitance report line not understood: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isPad] || ![dict exists $limits $master]} continue
        if {$load < [dict get $limits $master] * $fraction} continue
        lappend drivers $name
    }
    foreach name $drivers {
        puts "capacitance buffer beside $name"
    }
    buffer_beside_drivers $drivers ${prefix}_cap
    puts "capacitance buffers beside their drivers [llength $drivers]"
}

proc read_parasitic_settings {} {
    global platform_dir wire_capacitance_scale
    set channel [open $platform_dir/setRC.tcl]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {![regexp {^(set_layer_rc|set_wire_rc) (.*)$} $line -> command arguments]} continue
        foreach {corner scale} $wire_capacitance_scale {
            set scaled $arguments
            if {[regexp -- {-capacitance (\S+)} $arguments -> capacitance]} {
                set scaled [string map [list "-capacitance $capacitance" \
                    "-capacitance [expr {$capacitance * $scale}]"] $arguments]
            }
            $command -corner $corner {*}$scaled
        }
    }
}

# A nominal SPEF becomes a corner's by its capacitance unit alone.
proc write_corner_spefs {nominal} {
    global wire_capacitance_scale
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} { error "$nominal has no *C_UNIT 1 PF line" }
    foreach {corner scale} $wire_capacitance_scale {
        set channel [open [file rootname $nominal].$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $channel
    }
}

proc read_corner_spefs {nominal} {
    global wire_capacitance_scale
    foreach {corner scale} $wire_capacitance_scale {
        read_spef -corner $corner [file rootname $nominal].$corner.spef
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}
