# ==============================================================================
# 11_global_route.tcl    SRAM diodes, global routing and antenna repair
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 10_test_hold]
read_timing_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitic_settings

set_dont_use [get_lib_cells $repair_dont_use]
file mkdir [file join $flow_dir reports]

# ------------------------------------------------------------------------------
# SRAM blockages
# ------------------------------------------------------------------------------

# Every SRAM must carry a blockage on each lower layer, so that only Metal5
# crosses it.
set blocked [dict create]
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    dict set blocked [list [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer $macro_blocked {
        if {![dict exists $blocked [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            error "[$inst getName] has no $layer blockage"
        }
    }
}

# ------------------------------------------------------------------------------
# SRAM antenna diodes
# ------------------------------------------------------------------------------

# The SRAM abstracts carry no antenna values, so check_antennas cannot see a
# long net on an SRAM input or a gate that an SRAM output drives. Each such
# pin gets a diode beside it, which detailed placement then legalizes.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
proc add_diode {net x y} {
    global diode_master diode_count
    set inst [odb::dbInst_create [block] $diode_master sram_diode_$diode_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diode_count
}

foreach iterm [sram_signal_pins] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
            if {$sink eq $iterm || ![$sink isInputSignal]} continue
            if {[[[$sink getInst] getMaster] isBlock]} continue
            lassign [[$sink getInst] getLocation] x y
            add_diode $net $x $y
        }
    }
}
puts "SRAM antenna diodes $diode_count"

global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

routing_settings

pin_access
global_route \
    -congestion_iterations $route_congestion_iterations \
    -congestion_report_file [file join $flow_dir reports 11_congestion.rpt] \
    -allow_congestion \
    -verbose

# ------------------------------------------------------------------------------
# Repair at global route
# ------------------------------------------------------------------------------

# Routed lengths in the lane channel load single-strength gates far beyond
# what placement estimated (-6.2 ns at the slow corner before this step).
# Each repair is followed by an incremental route of the nets it touched.
estimate_parasitics -global_routing
puts "before repair at global route:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file [file join $flow_dir reports 11_congestion_repair.rpt]

# ------------------------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_antennas -report_file [file join $flow_dir reports 11_antennas.rpt]
check_placement -verbose
global_connect

write_db [stage_db 11_global_route]
write_guides [file join $flow_dir 11_global_route.guide]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
source flow/report_timing.tcl
report_clock_slacks [file join $flow_dir 11_global_route_timing.txt]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > [file join $flow_dir reports 11_setup_paths.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > [file join $flow_dir reports 11_hold_paths.rpt]
