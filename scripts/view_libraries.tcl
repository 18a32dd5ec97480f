# ==============================================================================
# view_libraries.tcl    Kit libraries for the hand-off view sessions
# ==============================================================================

set view_kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view_srams   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# Cells, pads and SRAMs by corner
set view_corners {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# The bond pad comes with the flow's platform, not with the kit.
proc read_kit_lefs {} {
    global view_kit_dir view_srams
    read_lef $view_kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $view_kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $view_srams {
        read_lef $view_kit_dir/sg13g2_sram/lef/$macro.lef
    }
    read_lef $view_kit_dir/sg13g2_io/lef/sg13g2_io.lef
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
}

proc read_kit_liberty {corner} {
    global view_kit_dir view_srams view_corners
    lassign [dict get $view_corners $corner] cells pads sram
    read_liberty $view_kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty $view_kit_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
    foreach macro $view_srams {
        read_liberty $view_kit_dir/sg13g2_sram/lib/${macro}_$sram.lib
    }
}

# The chip at the typical corner, with its clocks propagated
proc read_typical_chip {netlist spef sdc} {
    read_kit_liberty typ
    read_verilog $netlist
    link_design camden
    read_spef $spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
