# ==============================================================================
# 12_eco.tcl    Timing ECO on the routed chip
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 12_detail_route]
read_timing_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitic_settings

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells $repair_dont_use]
file mkdir [file join $flow_dir reports]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Global-route parasitics read the lane products 0.4 ns worse than the
# extracted wires, so the repair works from the extraction of the routed
# chip. Nets that the repair changes are estimated from the global route.
foreach corner {slow fast} {
    read_spef -corner $corner [file join $flow_dir 12_detail_route.spef]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------------------

# A net whose pins or cells moved loses its wires, so the router routes it
# again. The rest keep their wires.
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

remove_fillers
set before [net_signatures]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
detailed_placement
check_placement -verbose

set changed 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}

# The router reaches the SRAMs' off-grid pins with short diagonal wires,
# which it refuses to read back (DRT-1010), so the SRAM nets are routed again
# as well.
foreach iterm [sram_signal_pins] {
    set wire [[$iterm getNet] getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr changed
}
puts "ECO nets to route again $changed"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

route_with_antenna_repair [file join $flow_dir reports 12_eco_drc.rpt]
check_antennas -report_file [file join $flow_dir reports 12_eco_antennas.rpt]

write_db [stage_db 12_eco]
