# ==============================================================================
# floorplan_fault.tcl    Placed design broken for the floorplan check
# ==============================================================================

source flow/settings.tcl

read_db [stage_db 8_place]

# Turn one upper snapshot macro so that its pins face up.
set macro [[block] findInst u_core/u_snap0/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM

# Move one flop into the halo just south of that macro.
set box [$macro getBBox]
foreach inst [[block] getInsts] {
    if {[string match *sdfrbp* [[$inst getMaster] getName]]} {
        $inst setLocation [$box xMin] [expr {[$box yMin] - [dbu 5.0]}]
        break
    }
}

# Take one detector pipeline register off its chain.
foreach inst [[block] getInsts] {
    if {[string match u_core/u_burst_det/stage1_valid* [$inst getName]]} {
        [$inst findITerm SCD] disconnect
        break
    }
}

write_db [file join $flow_dir floorplan_fault.odb]
